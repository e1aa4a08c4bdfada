# Pupuke-DBF hand-off views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "write_views: $corner corner"

# design and constraints
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef -corner $corner $views/$::env(DESIGN_NAME)_$corner.spef
puts "write_views: wrote $views/$::env(DESIGN_NAME)_$corner.spef"

# Write the sign-off constraints as read on this layout, with the reference pins that the tree gave.
write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc

# Drop the clock ports' driving cells before the timing model: write_timing_model would count them into every arc.
set_drive 0 [get_ports {core_clk ring_clk}]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "write_views: wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
puts "write_views: passed"
