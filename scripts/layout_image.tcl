# Pupuke-DBF layout pictures
read_db $::env(IMAGE_DATABASE)
set stem [file rootname $::env(IMAGE_FILE)]

# Draw a routed database with its wires and nothing else.
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Misc/Scale bar} visible true
    save_image -width 1000 $::env(IMAGE_FILE)
  " false
  exit
}

# Draw macros and pins with the cell density, then with the estimated routing congestion.
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -width 800 $::env(IMAGE_FILE)
  gui::set_display_controls {Heat Maps/Placement Density} visible false
  gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
  save_image -width 800 ${stem}_congestion.png
" false
