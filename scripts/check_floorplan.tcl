# -----------------------------------------------------------------------------
# check_floorplan.tcl: placed layout against the floorplan and scan targets
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set def_file [expr {[info exists ::env(TDA_DEF)] ? $::env(TDA_DEF) : "$root/build/tda/flow/placed.def"}]

# -----------------------------------------------------------------------------
# Settings and layout
# -----------------------------------------------------------------------------

set handle [open $root/flow/config.mk]
set config [read $handle]
close $handle
proc setting {name} {
  upvar config config
  if {![regexp -line "^export $name\[ \t\]*=\[ \t\]*(.*?)\[ \t\]*$" $config -> value]} {
    error "flow/config.mk sets no $name"
  }
  return $value
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*8x1024_8.lef \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*32x512_8.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name faults detail} {
  upvar passed passed failed failed
  if {$faults == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}
proc um {value} {
  upvar dbu dbu
  format %.2f [expr {double($value) / $dbu}]
}

# The notch: the routing obstructions at the die's northeast corner, the
# widest of them, since those on the pin layers stand back from its edges
set notch_x [$die xMax]
set notch_y [$die yMax]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
    lappend obstructed [[$box getTechLayer] getName]
  }
}

# True where a box reaches into the notch, not only touching its edges
proc in_notch {x0 y0 x1 y1} {
  upvar notch_x notch_x notch_y notch_y die die
  expr {$x1 > $notch_x && $y1 > $notch_y && $x0 < [$die xMax] && $y0 < [$die yMax]}
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area  0
set tap_area   0
set macro_area 0
set tie_area   0
set flops      0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  # Tie cells that hold scan inputs until the chains are stitched
  set low [$inst findITerm LO]
  if {$low ne "NULL" && [$low getNet] ne "NULL"} {
    foreach load [[$low getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set tie_area [expr {$tie_area + $area}]
        break
      }
    }
  }
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
    incr flops
    if {![regexp {^sky130_fd_sc_hd__se?df} $name]} {
      lappend plain_flops [$inst getName]
    }
  }
}
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set notch_area [expr {double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y) / $dbu / $dbu}]
set l_area     [expr {$core_area - $notch_area}]
set used       [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]

set target    [setting TDA_UTILIZATION]
set tolerance [setting TDA_UTILIZATION_TOLERANCE]
set frozen    [setting TDA_FROZEN_OUTLINE]
set detail [format "%.2f %% of the L core (%.0f um2): cells %.0f um2 (scan tie cells %.0f), taps %.0f, macros %.0f" \
  $used $l_area $cell_area $tie_area $tap_area $macro_area]
if {$frozen eq ""} {
  puts "NOTE utilization: outline not frozen, target $target +/- $tolerance %, not judged: $detail"
} else {
  verdict utilization [expr {abs($used - $target) > $tolerance}] "$detail, target $target +/- $tolerance %"
}

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

set faults 0
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch -exact $obstructed [$layer getName]] < 0} {
    lappend missing [$layer getName]
    incr faults
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
      [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  incr faults
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr rows
  }
}
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells
  }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr wires
    }
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr pins
      }
    }
  }
}
incr faults [expr {$rows + $cells + $wires + $pins}]
verdict notch $faults [format "from (%s, %s): %d rows, %d cells, %d wires and straps, %d pins inside; routing layers not obstructed: %s; hard placement blockage: %s" \
  [um $notch_x] [um $notch_y] $rows $cells $wires $pins [expr {$missing eq "" ? "none" : $missing}] \
  [expr {$placement_blocked ? "yes" : "no"}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set handle [open $root/doc/interface.rst]
set lines [split [read $handle] "\n"]
close $handle
set edges {}
set section ""
set edge ""
foreach line $lines {
  if {[regexp {^(\d+)\.\s+(.+)$} $line -> number title]} {
    set section [string trim $title]
    set edge ""
  } elseif {$section eq "Pin order" && [regexp {^\d+\.\d+\s+(.+)$} $line -> title]} {
    switch -- [string trim $title] {
      "Notch edge facing west"  { set edge notch_west }
      "Notch edge facing south" { set edge notch_south }
      "South edge"              { set edge south }
      "West edge"               { set edge west }
      default { error "Pin table '$title' names no known edge" }
    }
    lappend edges $edge
    set order($edge) {}
  } elseif {$edge ne "" && [regexp {^(\d+)\s+(\S+)\s*$} $line -> row port]} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend order($edge) "$bus\[$bit\]"
      }
    } else {
      lappend order($edge) $port
    }
  }
}
if {[llength $edges] != 4} {
  error "Found [llength $edges] pin tables in the interface, not 4"
}

lassign [setting TDA_PIN_LAYERS] horizontal vertical
set faults 0
set notes {}
set listed 0
foreach edge $edges {
  set placed {}
  foreach port $order($edge) {
    incr listed
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend notes "$port missing"
      incr faults
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch -- $edge {
      notch_west  { set on [expr {$x1 == $notch_x && $y0 >= $notch_y}]; set along $y0; set want $horizontal }
      notch_south { set on [expr {$y1 == $notch_y && $x0 >= $notch_x}]; set along $x0; set want $vertical }
      south       { set on [expr {$y0 == [$die yMin]}]; set along $x0; set want $vertical }
      west        { set on [expr {$x0 == [$die xMin]}]; set along $y0; set want $horizontal }
    }
    if {!$on} {
      lappend notes "$port off the $edge edge"
      incr faults
    }
    if {$layer ne $want} {
      lappend notes "$port on $layer"
      incr faults
    }
    lappend placed [list $port $along]
  }
  set sorted [lsort -integer -index 1 $placed]
  set index 0
  foreach pair $sorted {
    if {[lindex $pair 0] ne [lindex $order($edge) $index]} {
      lappend notes "$edge order breaks at [lindex $pair 0], expected [lindex $order($edge) $index]"
      incr faults
      break
    }
    incr index
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$listed != $signal_ports} {
  lappend notes "$signal_ports signal ports, $listed in the tables"
  incr faults
}
verdict pins $faults "$listed pins on four edges against the interface's tables[expr {$notes eq "" ? "" : ": [join [lrange $notes 0 9] {, }]"}]"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Edges of a master that carry signal pins, before orientation
proc pin_sides {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} { lappend sides left }
        if {[$box yMin] <= 0} { lappend sides bottom }
        if {[$box xMax] >= [$master getWidth]} { lappend sides right }
        if {[$box yMax] >= [$master getHeight]} { lappend sides top }
      }
    }
  }
  lsort -unique $sides
}
proc oriented {sides orient} {
  set turned {}
  foreach side $sides {
    switch -- $orient {
      MX   { set side [string map {top bottom bottom top} $side] }
      MY   { set side [string map {left right right left} $side] }
      R180 { set side [string map {top bottom bottom top left right right left} $side] }
    }
    lappend turned $side
  }
  return $turned
}

set channel [expr {round([setting TDA_CHANNEL] * $dbu)}]
set margin  [expr {round([setting TDA_EDGE_MARGIN] * $dbu)}]
set macros {}
set orient_faults 0
set orient_notes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend orient_notes "[$inst getName] $orient"
    incr orient_faults
  }
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [oriented [pin_sides $master] $orient]]
}
verdict orientation $orient_faults "[llength $macros] macros in R0, MX, MY or R180[expr {$orient_notes eq "" ? "" : ": [join $orient_notes {, }]"}]"

# Corners on the manufacturing grid, top edges on the row grid's offset
lassign [setting TDA_MACRO_ROW_GRID] row_grid row_offset
set grid [$tech getManufacturingGrid]
set faults 0
set notes {}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  set steps [expr {(double($y1) / $dbu - $row_offset) / $row_grid}]
  if {$x0 % $grid || $y0 % $grid || abs($steps - round($steps)) * $row_grid > 0.001} {
    lappend notes "$name at ([um $x0], [um $y0]) top [um $y1]"
    incr faults
  }
}
verdict macro_grid $faults "corners on the [format %.3f [expr {double($grid) / $dbu}]] um grid, top edges $row_offset um above a multiple of $row_grid um[expr {$notes eq "" ? "" : ": [join [lrange $notes 0 9] {, }]"}]"

# Where pins face, a macro keeps a channel to the next macro and a margin to
# the die and notch edges
set faults 0
set notes {}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 sides
  set gaps [list left [expr {$x0 - [$die xMin]}] right [expr {[$die xMax] - $x1}] \
                 bottom [expr {$y0 - [$die yMin]}] top [expr {[$die yMax] - $y1}]]
  if {$x1 > $notch_x - $margin && $y1 > $notch_y} {
    dict set gaps right [expr {$notch_x - $x1}]
  }
  if {$y1 > $notch_y - $margin && $x1 > $notch_x} {
    dict set gaps top [expr {$notch_y - $y1}]
  }
  dict for {side gap} $gaps {
    if {$side in $sides && $gap < $margin} {
      lappend notes "$name $side [um $gap] um from the outline"
      incr faults
    }
  }
  foreach other $macros {
    lassign $other other_name u0 v0 u1 v1 other_sides
    if {$other_name eq $name} {
      continue
    }
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && ("right" in $sides || "left" in $other_sides) && $u0 - $x1 < $channel} {
      lappend notes "$name and $other_name [um [expr {$u0 - $x1}]] um apart"
      incr faults
    }
    if {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0 && ("top" in $sides || "bottom" in $other_sides) && $v0 - $y1 < $channel} {
      lappend notes "$name and $other_name [um [expr {$v0 - $y1}]] um apart"
      incr faults
    }
    if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
      lappend notes "$name overlaps $other_name"
      incr faults
    }
  }
}
verdict channels $faults "channels of at least [um $channel] um and margins of [um $margin] um where pins face[expr {$notes eq "" ? "" : ": [join [lrange $notes 0 9] {, }]"}]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set faults 0
set notes {}
set top_signal [setting MAX_ROUTING_LAYER]
if {$top_signal ne "met4"} {
  lappend notes "MAX_ROUTING_LAYER is $top_signal"
  incr faults
}
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # Patches that the grid adds round its via stacks are no straps
        if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
          lappend supply_layers [[$sbox getTechLayer] getName]
        }
      }
    }
  }
}

# Signal wiring, read from the DEF's NETS section
set handle [open $def_file]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set signal_layers {}
if {$start >= 0} {
  set nets [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $nets] {
    lappend signal_layers $layer
  }
}
foreach layer [lsort -unique $signal_layers] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    lappend notes "signal wires on $layer"
    incr faults
  }
}
set supply_layers [lsort -unique $supply_layers]
foreach layer $supply_layers {
  if {$layer ni {met1 met4 met5}} {
    lappend notes "supply straps on $layer"
    incr faults
  }
}
verdict layers $faults "signals up to $top_signal, supply on $supply_layers (met1 rails)[expr {$notes eq "" ? "" : ": [join [lrange $notes 0 9] {, }]"}]"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Every flop is a scan flop whose scan enable comes from the scan_en port,
# through buffers and pairs of inverters only
set faults [llength $plain_flops]
set notes {}
if {$faults > 0} {
  lappend notes "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_faults 0
set spare_flops 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || ![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$iterm getNet]

  # Spare flops keep their scan enable on the cluster's tie net until an ECO
  # takes them
  if {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
    incr spare_flops
    continue
  }
  set inverted 0
  for {set depth 0} {$depth < 30 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {[string match *inv $kind]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable || $inverted} {
    incr enable_faults
  }
}
if {$enable_faults > 0} {
  lappend notes "$enable_faults scan enables not fed from scan_en"
}
if {$spare_flops > 0} {
  lappend notes "$spare_flops spare flops tied off"
}
incr faults $enable_faults
verdict scan $faults "$flops flops, all scan flops on scan_en[expr {$notes eq "" ? "" : ": [join $notes {, }]"}]"
puts "NOTE scan chains: stitched by location after global placement, a later stage; not checked here"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
