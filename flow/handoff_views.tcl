# -----------------------------------------------------------------------------
# handoff_views.tcl: abstract, netlists and pin table of a revision
# -----------------------------------------------------------------------------

set flow_out $::env(HANDOFF_FROM)
set out      $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(HANDOFF_SRAM_LEFS) {
  read_lef $lef
}
read_def $flow_out/final.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

proc microns {value} {
  upvar dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

# The final DEF no longer holds the notch's obstructions, so the notch corner
# is taken from the segmenter's pins, which stand on its two edges
set notch_x 0
set notch_y 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {[string match front_* $name]} {
      set notch_x [expr {max($notch_x, [$box xMax])}]
    } elseif {[string match rear_* $name]} {
      set notch_y [expr {max($notch_y, [$box yMax])}]
    }
  }
}
if {$notch_x == 0 || $notch_y == 0 || $notch_x >= $width || $notch_y >= $height} {
  error "no notch found from the front and rear pins"
}

proc in_notch {box} {
  upvar notch_x notch_x notch_y notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}

# Nothing of the layout may reach into the notch, since the abstract leaves it free
set inside 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr inside
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} {
        incr inside
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x && [$rect yMax] > $notch_y} {
    incr inside
  }
}
if {$inside > 0} {
  error "$inside cells, straps or fill shapes reach into the notch"
}
puts "Notch from ([microns $notch_x], [microns $notch_y]) to the die's northeast corner, empty"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# What remains of the rectangles once a box is cut out, each as four numbers
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$cx0 > $x0} { lappend result [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend result [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend result [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend result [list $mx0 $cy1 $mx1 $y1] }
  }
  return $result
}

proc rect_line {rect} {
  upvar dbu dbu
  lassign $rect x0 y0 x1 y1
  format "      RECT %s %s %s %s ;" [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# The L as the lower band and the arm above it
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

# Pin shapes by layer, and the keep-outs that the obstructions leave round
# them. The supply straps end at the core, inside the outline, so their
# keep-outs reach on to the outline, where the chip's grid joins them.
set reach [expr {20 * $dbu}]
set pins {}
set keepouts {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pins [$bterm getName] [list [$layer getName] $rect]
      set x0 [expr {[$box xMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set edge [expr {[$box yMax] <= $notch_y ? $width : $notch_x}]
      if {$supply && [$box xMin] <= $reach} {
        set x0 0
      }
      if {$supply && $edge - [$box xMax] <= $reach} {
        set x1 $edge
      }
      dict lappend keepouts [$layer getName] [list $x0 [expr {[$box yMin] - $space}] $x1 [expr {[$box yMax] + $space}]]
    }
  }
}

set lef [open $out/tda.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO tda"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN tda 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string toupper [$bterm getIoType]]
  set use [string toupper [$bterm getSigType]]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set previous ""
  foreach shape [dict get $pins $name] {
    lassign $shape layer rect
    if {$layer ne $previous} {
      puts $lef "      LAYER $layer ;"
      set previous $layer
    }
    puts $lef "  [rect_line $rect]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Every layer that the block routes or fills is obstructed over the L, less
# a spacing round each pin on it. The notch stays free.
puts $lef "  OBS"
foreach layer {li1 met1 met2 met3 met4 met5} {
  set rects $outline
  if {[dict exists $keepouts $layer]} {
    foreach cut [dict get $keepouts $layer] {
      set rects [subtract $rects $cut]
    }
  }
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef [rect_line $rect]
  }
}

# The outline as OVERLAP shapes, last, since a technology LEF without that
# layer drops the rest of the obstructions after it
puts $lef "    LAYER OVERLAP ;"
foreach rect $outline {
  puts $lef [rect_line $rect]
}
puts $lef "  END"
puts $lef "END tda"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Physical cells without logic stay out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *__fill_* [$master getName]]
        || [string match *__decap_* [$master getName]] || [string match *__tapvpwrvgnd_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/tda.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/tda_pg.v

# -----------------------------------------------------------------------------
# Pin table
# -----------------------------------------------------------------------------

# Each edge in the order of the interface specification: notch edges from the
# inner corner outward, the south edge from west to east, the west edge from
# south to north
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
    set place $y
  } elseif {[$box yMin] == 0} {
    set edge south
    set place $x
  } elseif {[$box xMax] == $notch_x} {
    set edge notch_west
    set place $y
  } elseif {[$box yMax] == $notch_y} {
    set edge notch_south
    set place $x
  } else {
    error "pin [$bterm getName] stands on no edge of the L"
  }
  lappend rows [list $edge $place [$bterm getName] [[$box getTechLayer] getName] [microns $x] [microns $y]]
}

set table [open $out/tda_pins.csv w]
puts $table "edge,position,pin,layer,x_um,y_um"
foreach edge {notch_west notch_south south west} {
  set position 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge place name layer x y
    puts $table "$edge,[incr position],$name,$layer,$x,$y"
  }
}
close $table

puts "Abstract, netlists and pin table of [llength $rows] signal pins written to $out"
