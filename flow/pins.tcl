# -----------------------------------------------------------------------------
# pins.tcl: pin sides and order from the interface's pin tables
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# Pin tables
# -----------------------------------------------------------------------------

# Each subsection of the pin order section holds one edge's table, one row
# per port or bus, buses in rising bit order
set handle [open $::env(TDA_INTERFACE)]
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
      default { utl::error FLW 921 "Pin table '$title' names no known edge" }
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
  utl::error FLW 922 "Found [llength $edges] pin tables, not 4"
}

set listed {}
foreach edge $edges {
  foreach port $order($edge) {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 923 "Pin table port $port is not a port of the design"
    }
    lappend listed $port
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 924 "Port [$bterm getName] is in no pin table"
  }
}

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}

set horizontal [$tech findLayer [lindex $::env(TDA_PIN_LAYERS) 0]]
set vertical   [$tech findLayer [lindex $::env(TDA_PIN_LAYERS) 1]]

proc track_step {block layer axis} {
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  list $origin $step
}

set pin_tracks $::env(TDA_PIN_TRACKS)
lassign [track_step $block $horizontal y] h_origin h_step
lassign [track_step $block $vertical x]   v_origin v_step
set h_pitch [expr {$pin_tracks * $h_step}]
set v_pitch [expr {$pin_tracks * $v_step}]

# Pins a little longer than the layer's least area needs
set h_length [expr {max(2 * $h_step, [$horizontal getArea] / [$horizontal getWidth])}]
set v_length [expr {max(2 * $v_step, [$vertical getArea] / [$vertical getWidth])}]
set h_length [expr {int(ceil($h_length / 10.0)) * 10}]
set v_length [expr {int(ceil($v_length / 10.0)) * 10}]

# Longest stretch of a die edge between the macros that stand within reach
# of it; a group of pins is centred on it
proc free_stretch {block axis extent reach} {
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "x" && [$box yMin] < $reach} {
      lappend covered [list [$box xMin] [$box xMax]]
    } elseif {$axis eq "y" && [$box xMin] < $reach} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set best {0 0}
  set start 0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$extent - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $extent]
  }
  return $best
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set corner_gap [expr {round($::env(TDA_EDGE_MARGIN) * $dbu)}]
set reach [expr {round(200.0 * $dbu)}]

foreach edge $edges {
  set count [llength $order($edge)]
  switch -- $edge {
    notch_west {
      set layer $horizontal
      set start [expr {$notch_y + $corner_gap}]
      set step  $h_pitch
    }
    notch_south {
      set layer $vertical
      set start [expr {$notch_x + $corner_gap}]
      set step  $v_pitch
    }
    south {
      set layer $vertical
      lassign [free_stretch $block x [$die xMax] $reach] low high
      set step  $v_pitch
      set start [expr {($low + $high - ($count - 1) * $step) / 2}]
    }
    west {
      set layer $horizontal
      lassign [free_stretch $block y [$die yMax] $reach] low high
      set step  $h_pitch
      set start [expr {($low + $high - ($count - 1) * $step) / 2}]
    }
  }
  if {$edge in {south west} && ($count - 1) * $step > $high - $low} {
    utl::error FLW 925 "The $edge pins need [microns [expr {($count - 1) * $step}]] um, the free stretch is [microns [expr {$high - $low}]] um"
  }

  set index 0
  foreach port $order($edge) {
    set along [expr {$start + $index * $step}]
    if {$layer eq $horizontal} {
      set along [expr {$h_origin + round(double($along - $h_origin) / $h_step) * $h_step}]
      set size  [list [microns $h_length] [microns [$layer getWidth]]]
      set x [expr {$edge eq "west" ? $h_length / 2 : $notch_x - $h_length / 2}]
      set location [list [microns $x] [microns $along]]
    } else {
      set along [expr {$v_origin + round(double($along - $v_origin) / $v_step) * $v_step}]
      set size  [list [microns [$layer getWidth]] [microns $v_length]]
      set y [expr {$edge eq "south" ? $v_length / 2 : $notch_y - $v_length / 2}]
      set location [list [microns $along] [microns $y]]
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
  puts [format "Pins %-12s %3d on %s from %.2f um, every %.2f um" $edge $count [$layer getName] \
    [microns $start] [microns $step]]
}
