# Pupuke-DBF pin contacts of routed nets

proc pin_shape_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "eco_route: orientation [$inst getOrient] of [$inst getName]" }
      }
      lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}
proc access_points {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] px py
    switch [$inst getOrient] {
      MX { set py [expr {[[$inst getMaster] getHeight] - $py}] }
      MY { set px [expr {[[$inst getMaster] getWidth] - $px}] }
      R180 {
        set px [expr {[[$inst getMaster] getWidth] - $px}]
        set py [expr {[[$inst getMaster] getHeight] - $py}]
      }
    }
    lappend points [list [expr {$x + $px}] [expr {$y + $py}]]
  }
  return $points
}
proc worker_span {low high step} {
  set first [expr {$low / $step}]
  if {$low % $step == 0 && $first > 0} {
    incr first -1
  }
  return [list $first [expr {$high / $step}]]
}
proc planar_wire_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# nets whose wire meets a pin in a first-pass worker without the pin's access point
proc blind_contact_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {[lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0} {
    error "eco_route: the global-route grid does not start at the origin"
  }
  set worker_x [expr {7 * [lindex $grid_x 1]}]
  set worker_y [expr {7 * [lindex $grid_y 1]}]
  # A pin reaching less than one M1 pitch into a worker is taken to have no access point there.
  set reach_limit 36
  set exposed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wires {}
    foreach iterm [$net getITerms] {
      set pin_box [$iterm getBBox]
      lassign [worker_span [$pin_box xMin] [$pin_box xMax] $worker_x] first_x last_x
      lassign [worker_span [$pin_box yMin] [$pin_box yMax] $worker_y] first_y last_y
      if {$first_x == $last_x && $first_y == $last_y} continue
      if {$wires eq ""} {
        set wires [planar_wire_boxes $net]
      }
      set shapes [pin_shape_boxes $iterm]
      set points [access_points $iterm]
      set blind 0
      foreach shape $shapes {
        lassign $shape layer px0 py0 px1 py1
        foreach wire $wires {
          lassign $wire wire_layer wx0 wy0 wx1 wy1
          if {$wire_layer ne $layer} continue
          set ox0 [expr {max($px0, $wx0)}]
          set ox1 [expr {min($px1, $wx1)}]
          set oy0 [expr {max($py0, $wy0)}]
          set oy1 [expr {min($py1, $wy1)}]
          if {$ox0 > $ox1 || $oy0 > $oy1} continue
          lassign [worker_span $ox0 $ox1 $worker_x] wfirst_x wlast_x
          lassign [worker_span $oy0 $oy1 $worker_y] wfirst_y wlast_y
          for {set i $wfirst_x} {$i <= $wlast_x} {incr i} {
            for {set j $wfirst_y} {$j <= $wlast_y} {incr j} {
              set left [expr {$i * $worker_x}]
              set bottom [expr {$j * $worker_y}]
              set right [expr {$left + $worker_x}]
              set top [expr {$bottom + $worker_y}]
              set held 0
              foreach point $points {
                lassign $point ax ay
                if {$ax >= $left && $ax <= $right && $ay >= $bottom && $ay <= $top} {
                  set held 1
                  break
                }
              }
              if {$held} continue
              set reach 0
              foreach other $shapes {
                lassign $other other_layer qx0 qy0 qx1 qy1
                set inside_x [expr {min($qx1, $right) - max($qx0, $left)}]
                set inside_y [expr {min($qy1, $top) - max($qy0, $bottom)}]
                if {$inside_x > 0 && $inside_y > 0} {
                  set reach [expr {max($reach, $inside_x, $inside_y)}]
                }
              }
              if {$reach < $reach_limit} {
                set blind 1
              }
            }
          }
        }
      }
      if {$blind} {
        lappend exposed $net
        break
      }
    }
  }
  return $exposed
}
