# -----------------------------------------------------------------------------
# grid_check.tcl: supply nets connected, nothing in the notch
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}

set faults 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "Grid: $net_name fails check_power_grid: $message"
    incr faults
  }

  # No strap, rail, via or pin shape of the grid reaches into the notch
  set inside 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] > $notch_x && [$sbox yMax] > $notch_y} {
        incr inside
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box xMax] > $notch_x && [$pin_box yMax] > $notch_y} {
          incr inside
        }
      }
    }
  }
  if {$inside > 0} {
    puts "Grid: $inside shapes of $net_name lie in the notch"
    incr faults
  }
}

if {$faults > 0} {
  utl::error FLW 951 "The power grid has $faults faults"
}
puts "Grid: VDD and VSS connected, notch clear"
