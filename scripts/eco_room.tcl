# -----------------------------------------------------------------------------
# eco_room.tcl: free placement room at the two ECO sites
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set def_file [expr {[info exists ::env(TDA_DEF)] ? $::env(TDA_DEF) : "$root/build/tda/flow/final.def"}]

# Limits of the specification's ECO disturbance
set eco_cells   150
set moved_limit 300
set radii       {25 50 100}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*8x1024_8.lef \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*32x512_8.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[llength [$block getRows]] == 0} {
  puts "ECO ROOM FAIL: $def_file has no rows"
  exit 1
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Fill and decap cells count as free, since an ECO removes them before it
# places anything, and so do soft blockages, which bind only the global
# placer. Taps, macros and hard blockages stay occupied.
proc removable {master} {
  expr {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]}
}
proc movable {master} {
  expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![removable $master]}
}

set logic_cells 0
set logic_area  0.0
set occupants   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[removable $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupants [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [movable $master]]
  if {[movable $master]} {
    incr logic_cells
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend occupants [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_area  [expr {double($site_width) * [$site getHeight]}]
set average    [expr {$logic_area / $logic_cells}]
set average_sites [expr {int(ceil($average / $site_area))}]

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------

# Registers by name, with the escapes of the layout's names removed
proc registers {pattern} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    if {[regexp $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

set sites {
  eco1_lbp_norm   {^u_descriptor\.u_lbp_norm\.(fraction\[\d+\]|out_valid)\$}
  eco2_front_queue {^u_front_queue\.(ready_q|room_q|held\[\d+\])\$}
  eco2_rear_queue  {^u_rear_queue\.(ready_q|room_q|held\[\d+\])\$}
}

# -----------------------------------------------------------------------------
# Room in a circle
# -----------------------------------------------------------------------------

# Free sites lie in each row where the row's middle line crosses the circle,
# less the sites that any kept cell or hard blockage covers. A gap holds
# cells of average width side by side without moving a neighbour.
proc room {cx cy radius} {
  upvar block block nearby occupants site_width site_width average_sites average_sites
  set free 0
  set gap_cells 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set dy [expr {abs($middle - $cy)}]
    if {$dy >= $radius} {
      continue
    }
    set half [expr {sqrt($radius * $radius - $dy * $dy)}]
    set x0 [$box xMin]
    set first [expr {max(0, int(ceil(($cx - $half - $x0) / $site_width)))}]
    set last  [expr {min([$row getSiteCount], int(floor(($cx + $half - $x0) / $site_width)))}]
    if {$last <= $first} {
      continue
    }
    set taken {}
    foreach occupant $occupants {
      lassign $occupant u0 v0 u1 v1
      if {$v1 > [$box yMin] && $v0 < [$box yMax] && $u1 > $x0 + $first * $site_width && $u0 < $x0 + $last * $site_width} {
        lappend taken [list [expr {max($first, int(floor(($u0 - $x0) / double($site_width))))}] \
                            [expr {min($last, int(ceil(($u1 - $x0) / double($site_width))))}]]
      }
    }
    set position $first
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$start > $position} {
        incr free [expr {$start - $position}]
        incr gap_cells [expr {($start - $position) / $average_sites}]
      }
      set position [expr {max($position, $end)}]
    }
    if {$last > $position} {
      incr free [expr {$last - $position}]
      incr gap_cells [expr {($last - $position) / $average_sites}]
    }
  }
  return [list $free $gap_cells]
}

proc cells_inside {cx cy radius} {
  upvar nearby occupants
  set count 0
  foreach occupant $occupants {
    lassign $occupant u0 v0 u1 v1 movable
    set dx [expr {($u0 + $u1) / 2.0 - $cx}]
    set dy [expr {($v0 + $v1) / 2.0 - $cy}]
    if {$movable && $dx * $dx + $dy * $dy <= $radius * $radius} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "ECO ROOM layout $def_file"
puts [format "ECO ROOM average cell %.2f um2 (%d sites wide) over %d logic cells" \
  [expr {$average / $dbu / $dbu}] $average_sites $logic_cells]
puts "ECO ROOM free: empty sites, fill and decap cells, soft blockages. Taken: other cells, taps, macros, hard blockages"
puts "ECO ROOM columns: free area in the circle, average cells that it holds, average cells that fit in free"
puts "ECO ROOM runs of sites without moving a neighbour, and logic cells whose centre lies inside"

set faults 0
set summary {}
foreach {site pattern} $sites {
  set found [registers $pattern]
  if {[llength $found] == 0} {
    puts "ECO ROOM FAIL $site: no register matches $pattern"
    incr faults
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set names {}
  foreach inst $found {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend names [regsub {\$.*$} [string map {"\\" ""} [$inst getName]] ""]
  }
  set cx [expr {$sum_x / [llength $found]}]
  set cy [expr {$sum_y / [llength $found]}]
  puts ""
  puts [format "ECO ROOM %s: %d registers, centroid (%.1f, %.1f) um" $site [llength $found] \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  puts "ECO ROOM   [join [lsort -dictionary $names] { }]"
  puts [format "ECO ROOM   %6s %12s %10s %10s %10s" "radius" "free um2" "cells fit" "in gaps" "inside"]

  # Only what lies near the site is searched for each radius
  set reach [expr {[lindex $radii end] * $dbu}]
  set nearby {}
  foreach occupant $occupants {
    lassign $occupant u0 v0 u1 v1
    if {$u1 > $cx - $reach && $u0 < $cx + $reach && $v1 > $cy - $reach && $v0 < $cy + $reach} {
      lappend nearby $occupant
    }
  }

  # The verdict takes the smallest radius that holds the added cells: in
  # existing gaps nothing moves, else at most every cell inside may move
  set verdict ""
  set shortfall "no room for $eco_cells cells within [lindex $radii end] um"
  foreach radius $radii {
    lassign [room $cx $cy [expr {$radius * $dbu}]] free_sites gap_cells
    set free_area [expr {$free_sites * $site_area / $dbu / $dbu}]
    set fit [expr {int($free_sites * $site_area / $average)}]
    set inside [cells_inside $cx $cy [expr {$radius * $dbu}]]
    puts [format "ECO ROOM   %6d %12.0f %10d %10d %10d" $radius $free_area $fit $gap_cells $inside]
    if {$verdict ne ""} {
      continue
    }
    if {$gap_cells >= $eco_cells} {
      set verdict "fits within $radius um in existing gaps, no cell moved"
    } elseif {$fit >= $eco_cells && $inside <= $moved_limit} {
      set verdict "fits within $radius um, at most $inside cells moved"
    } elseif {$fit >= $eco_cells && [string match "no room*" $shortfall]} {
      set shortfall "area for $eco_cells cells within $radius um, but the $inside cells there exceed $moved_limit moved"
    }
  }
  if {$verdict eq ""} {
    set verdict $shortfall
  }
  puts "ECO ROOM   $site: $verdict"
  lappend summary [list $site $verdict]
}

puts ""
if {$faults > 0} {
  puts "ECO ROOM FAIL: $faults sites not found"
  exit 1
}
set short 0
foreach entry $summary {
  lassign $entry site verdict
  if {![string match "fits*" $verdict]} {
    incr short
  }
}
if {$short == 0} {
  puts "ECO ROOM PASS: $eco_cells cells fit at every site with at most $moved_limit cells moved"
} else {
  puts "ECO ROOM FAIL: $short of [llength $summary] sites without room for $eco_cells cells and at most $moved_limit moved"
  exit 1
}
