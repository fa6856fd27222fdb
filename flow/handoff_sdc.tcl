# -----------------------------------------------------------------------------
# handoff_sdc.tcl: stand-alone SDC of one mode and corner
# -----------------------------------------------------------------------------

set flow_out $::env(HANDOFF_FROM)
set out      $::env(HANDOFF_OUT)
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set source   [file normalize $::env(HANDOFF_CONSTRAINTS)/tda_$mode.sdc]
set target   $out/tda_${mode}_$corner.sdc
set platform $::env(FLOW_HOME)/platforms/sky130hd

set libraries {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(HANDOFF_SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
foreach lib $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $lib
}
read_def $flow_out/final.def
read_spef $out/tda_$corner.spef

# -----------------------------------------------------------------------------
# Project constraints
# -----------------------------------------------------------------------------

# Every port delay is recorded with the line of the SDC that sets it, so that
# the line can be replaced by its resolved values
set calls {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::project_$command
  proc ::$command {args} [format {
    set line 0
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::source} {
        set line [dict get $frame line]
        break
      }
    }
    if {$line == 0} {
      error "%1$s outside $::source"
    }
    lappend ::calls [list %1$s $line $args]
    uplevel 1 [list ::project_%1$s {*}$args]
  } $command]
}

set ::clock_tree_built 1
source $source

foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::project_$command ::$command
}
if {[llength $calls] == 0} {
  error "$source sets no port delay"
}

# -----------------------------------------------------------------------------
# Resolved port delays
# -----------------------------------------------------------------------------

# The ports of a line, as the line names them
proc last_word {text} {
  set text [string trimright $text]
  set close [string index $text end]
  if {$close ni {] \}}} {
    return [lindex [regexp -inline {\S+$} $text] 0]
  }
  set open [expr {$close eq "]" ? "\[" : "\{"}]
  set depth 0
  for {set index [expr {[string length $text] - 1}]} {$index >= 0} {incr index -1} {
    set char [string index $text $index]
    if {$char eq $close} {
      incr depth
    } elseif {$char eq $open} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $index end]
      }
    }
  }
  error "unbalanced command: $text"
}

set handle [open $source]
set lines [split [read -nonewline $handle] \n]
close $handle

# A delay against a reference pin counts from that pin's clock arrival, the
# late one for -max and the early one for -min, on inputs and outputs alike,
# as sign-off's timer reads it. The layout tool's timer reads an output's -max
# against the early arrival, less pessimism removal, so the arrival is taken
# from the pin and never from this session's output paths.
set references {}
set replaced {}
foreach call $calls {
  lassign $call command line arguments
  array unset keys
  array unset flags
  sta::parse_key_args $command arguments keys {-clock -reference_pin} flags {-max -min -add_delay}
  if {[llength $arguments] != 2 || ![info exists keys(-clock)]} {
    error "$source:$line: $command with options that this script does not resolve"
  }
  set value [lindex $arguments 0]
  set clock $keys(-clock)
  set sides [expr {[info exists flags(-max)] ? "max" : ([info exists flags(-min)] ? "min" : "max min")}]
  set add [expr {[info exists flags(-add_delay)] ? " -add_delay" : ""}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]

  set command_text [lindex $lines [expr {$line - 1}]]
  set end $line
  while {![info complete $command_text]} {
    append command_text \n [lindex $lines $end]
    incr end
  }
  set ports [last_word $command_text]

  set text {}
  foreach side $sides {
    set arrival 0.0
    if {[info exists keys(-reference_pin)]} {
      set pin [get_pins $keys(-reference_pin)]
      set arrival [get_property $pin arrival_${side}_rise]
      if {abs($arrival) > 1e3} {
        error "$source:$line: no clock arrival at [get_full_name $pin]"
      }
      dict set references $clock [get_full_name $pin]
    }
    set number [format %.3f [expr {$value + $sign * $arrival}]]
    lappend text [format "%-16s -clock %s%s -%s %s %s" $command $clock $add $side $number $ports]
  }
  dict set replaced $line [list $end $text]
}

# -----------------------------------------------------------------------------
# Stand-alone SDC
# -----------------------------------------------------------------------------

set name [file tail $target]
if {![regexp {^# tda_\w+\.sdc: (.*)$} [lindex $lines 1] -> description]} {
  error "$source does not begin with its banner"
}
set ruler [lindex $lines 0]
set digest [lindex [exec sha256sum $flow_out/final.def] 0]
set here [pwd]/
set origin [string map [list $here ""] $::env(HANDOFF_CONSTRAINTS)/tda_$mode.sdc]
set layout [string map [list $here ""] $flow_out/final.def]

set written [list $ruler "# $name: $description at $corner" $ruler ""]
lappend written "# Generated by flow/handoff_sdc.tcl from $origin"
lappend written "# for the routed layout $layout (sha256 [string range $digest 0 15]...)"
lappend written "# with the parasitics of tda_$corner.spef. Its port delays hold for that layout"
lappend written "# and corner only."

# The helper's lines give way to the arrivals that they resolved, and the
# clocks are propagated without the flow's switch
set propagate "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {"
set skip 0
set index 3
foreach line [lrange $lines 3 end] {
  incr index
  if {$index <= $skip} {
    continue
  }
  if {[dict exists $replaced $index]} {
    lassign [dict get $replaced $index] skip text
    lappend written {*}$text
  } elseif {[string trim $line] eq $propagate} {
    if {[string trim [lindex $lines [expr {$index + 1}]]] ne "\}"} {
      error "$source:$index: the propagated clocks are not one command"
    }
    lappend written [string trim [lindex $lines $index]]
    set skip [expr {$index + 2}]
  } elseif {[regexp {^# Ideal clocks before the tree} $line]} {
    lappend written "# The clock trees are built, so the clocks are propagated"
  } elseif {[regexp {^source .*signoff/sdc\.tcl} $line]} {
    lappend written "# The mean clock arrival is resolved for this layout at $corner, as the"
    lappend written "# clock arrival at the register nearest it. An input delay is the budget"
    lappend written "# plus that arrival and an output delay the budget less it, with the late"
    lappend written "# arrival for -max and the early one for -min."
    dict for {clock pin} $references {
      set late  [get_property [get_pins $pin] arrival_max_rise]
      set early [get_property [get_pins $pin] arrival_min_rise]
      lappend written [format "#   %-9s late %.3f ns, early %.3f ns, at %s" $clock $late $early $pin]
    }
  } elseif {![regexp {\[at_mean_arrival } $line]} {
    lappend written $line
  }
}

# Nothing of the helper may remain
set text [join $written \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff reference_pin clock_tree_built _outside} {
  if {[string first $word $text] >= 0} {
    error "$word is left in $name"
  }
}
if {[dict size $replaced] != [llength [lsort -unique [lmap call $calls { lindex $call 1 }]]]} {
  error "not every port delay of $source was replaced"
}

set handle [open $target w]
puts $handle $text
close $handle
puts "$corner $mode: [dict size $replaced] port delays resolved into $target"
