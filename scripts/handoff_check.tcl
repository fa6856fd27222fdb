# -----------------------------------------------------------------------------
# handoff_check.tcl: timing model against the routed block's ports
# -----------------------------------------------------------------------------

set tolerance 0.050
set corner    $::env(HANDOFF_CORNER)
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set libraries {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# Templates, and for every pin its direction, capacitance and arcs. An arc is a dict of
# related_pin, timing_type, early (the groups with an sdf_cond hold the early
# times) and its tables, each {index_1 index_2 values}.
proc numbers {text} {
  regexp -all -inline {[-+0-9.eE]+} $text
}

proc read_model {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set templates {}
  set pins {}
  set stack {}
  set pending ""
  foreach line $lines {
    if {$pending ne ""} {
      append pending " " $line
      if {![string match *\;* $line]} {
        continue
      }
      set line $pending
      set pending ""
    } elseif {[regexp {^\s*(index_[12]|values)\s*\(} $line] && ![string match *\;* $line]} {
      set pending $line
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group name]} {
      set name [string trim $name \"]
      lappend stack [list $group $name]
      switch $group {
        lu_table_template { dict set templates $name {} }
        pin               { dict set pins $name [dict create direction "" capacitance 0.0 arcs {}] }
        timing            { set arc [dict create related_pin "" timing_type "" early 0 tables {}] }
        default {
          if {[lindex $stack end-1 0] eq "timing"} {
            set table [dict create template $name]
          }
        }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        set pin [lindex $stack end 1]
        dict with pins $pin {
          lappend arcs $arc
        }
      } elseif {[lindex $stack end 0] eq "timing"} {
        dict set arc tables $group $table
      }
      continue
    }
    lassign [lindex $stack end] group name
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      if {$group eq "pin" && $key in {direction capacitance}} {
        dict set pins $name $key $value
      } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
        dict set arc $key $value
      } elseif {$group eq "timing" && $key eq "sdf_cond"} {
        dict set arc early 1
      } elseif {$group eq "lu_table_template"} {
        dict set templates $name $key $value
      }
    } elseif {[regexp {^\s*(index_[12]|values)\s*\((.*)\)\s*;} $line -> key value]} {
      if {$group eq "lu_table_template"} {
        dict set templates $name $key [numbers $value]
      } elseif {[lindex $stack end-1 0] eq "timing"} {
        dict set table $key [numbers $value]
      }
    }
  }
  list $templates $pins
}

# One value of a table at the given axis values, interpolated and
# extrapolated linearly on each axis as a timer reads it
proc axis {index value} {
  set count [llength $index]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set high [expr {$low + 1}]
  set x0 [lindex $index $low]
  set x1 [lindex $index $high]
  list $low $high [expr {($value - $x0) / ($x1 - $x0)}]
}

proc lookup {templates table axes} {
  set template [dict get $templates [dict get $table template]]
  set index1 [expr {[dict exists $table index_1] ? [dict get $table index_1] : [dict get $template index_1]}]
  set index2 {0}
  if {[dict exists $template variable_2]} {
    set index2 [expr {[dict exists $table index_2] ? [dict get $table index_2] : [dict get $template index_2]}]
  }
  set values [dict get $table values]
  if {[llength $values] != [llength $index1] * [llength $index2]} {
    error "table of [llength $values] values does not fit its index"
  }
  lassign [axis $index1 [dict get $axes [dict get $template variable_1]]] i0 i1 f
  set j0 0; set j1 0; set g 0.0
  if {[dict exists $template variable_2]} {
    lassign [axis $index2 [dict get $axes [dict get $template variable_2]]] j0 j1 g
  }
  set columns [llength $index2]
  set v00 [lindex $values [expr {$i0 * $columns + $j0}]]
  set v01 [lindex $values [expr {$i0 * $columns + $j1}]]
  set v10 [lindex $values [expr {$i1 * $columns + $j0}]]
  set v11 [lindex $values [expr {$i1 * $columns + $j1}]]
  expr {(1 - $f) * ((1 - $g) * $v00 + $g * $v01) + $f * ((1 - $g) * $v10 + $g * $v11)}
}

lassign [read_model $::env(HANDOFF_MODEL)] templates model_pins
if {[dict size $model_pins] == 0} {
  error "no pins read from $::env(HANDOFF_MODEL)"
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

# The SDC's port loads and its design-wide cell derates are kept as they are
# set, because the model's delay arcs carry no derate of their own
set loads {}
set derates {early 1.0 late 1.0}
rename set_load ::check_set_load
proc set_load {args} {
  global loads
  foreach port [lindex $args end] {
    dict set loads [get_full_name $port] [lindex $args end-1]
  }
  uplevel 1 [list ::check_set_load {*}$args]
}
rename set_timing_derate ::check_set_timing_derate
proc set_timing_derate {args} {
  global derates
  if {[llength $args] == 3 && [lindex $args 1] eq "-cell_delay"} {
    dict set derates [string range [lindex $args 0] 1 end] [lindex $args 2]
  }
  uplevel 1 [list ::check_set_timing_derate {*}$args]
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
read_def $::env(HANDOFF_FROM)/final.def
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Setup or hold constraint at an input for one data edge, counted from the
# clock edge at the clock port and without clock uncertainty, as the model
# gives it. Empty where no check ends the port's paths, and "bound" where
# a set_max_delay does.
proc block_constraint {port kind edge} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return bound
  }
  if {![$end is_check]} {
    return ""
  }
  set clock_time [$end target_clk_time]
  set start   [get_property $port arrival_${side}_$edge]
  set latency [ns [expr {[$end target_clk_arrival] - $clock_time}]]
  set data    [expr {[ns [$end data_arrival_time]] - $start}]
  if {$kind eq "setup"} {
    return [expr {$data + [ns [$end margin]] - $latency}]
  }
  expr {$latency + [ns [$end margin]] - $data}
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set report [open $::env(HANDOFF_REPORT) w]
puts $report "Timing model [file tail $::env(HANDOFF_MODEL)] against the routed block, $corner, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
puts $report "Model delay arcs are taken with the SDC's cell derates (late [dict get $derates late], early [dict get $derates early])"
puts $report ""
puts $report [format "%-22s %-7s %-4s %10s %10s %9s  %s" Port Check Edge "Model ns" "Block ns" "Diff ps" Verdict]

set compared 0
set faults 0
set worst 0.0
set worst_at ""
set untimed {}
set bounded {}

proc verdict {port check edge model block} {
  global report tolerance compared faults worst worst_at
  set difference [expr {$model - $block}]
  set verdict PASS
  if {abs($difference) > $tolerance} {
    set verdict FAIL
    incr faults
  }
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_at "$port $check $edge"
  }
  incr compared
  puts $report [format "%-22s %-7s %-4s %10.3f %10.3f %9.1f  %s" $port $check $edge $model $block [expr {$difference * 1000}] $verdict]
}

proc fault {port text} {
  global report faults
  incr faults
  puts $report [format "%-22s %s  FAIL" $port $text]
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name [lindex [get_property $clock sources] 0]]
}

foreach port [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clocks} {
    continue
  }
  if {![dict exists $model_pins $name]} {
    fault $name "is missing from the model"
    continue
  }
  set arcs [dict get $model_pins $name arcs]

  if {$direction eq "input"} {
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    foreach kind {setup hold} {
      set found [lsearch -all -inline -index 3 $arcs ${kind}_rising]
      foreach edge {rise fall} {
        set block [block_constraint $port $kind $edge]
        if {$block eq "bound"} {
          lappend bounded "$name $kind $edge"
          continue
        }
        set modelled [expr {[llength $found] == 1 && [dict exists [lindex $found 0] tables ${edge}_constraint]}]
        if {$block eq "" && !$modelled && [llength $found] <= 1} {
          continue
        }
        if {$block eq "" || !$modelled} {
          fault $name "$kind $edge: [llength $found] arcs in the model, table for the edge: $modelled, check in the block: [expr {$block ne ""}]"
          continue
        }
        set clock [dict get [lindex $found 0] related_pin]
        set clock_slew [get_property [get_ports $clock] slew_max_rise]
        set axes [dict create related_pin_transition $clock_slew constrained_pin_transition $slew]
        set model [lookup $templates [dict get [lindex $found 0] tables ${edge}_constraint] $axes]
        verdict $name $kind $edge $model $block
      }
    }
  } else {
    set found [lsearch -all -inline -index 3 $arcs rising_edge]
    set timed [expr {[get_property $port arrival_max_rise] > -1e20}]
    if {!$timed && [llength $found] == 0} {
      lappend untimed $name
      continue
    }
    if {!$timed || [llength $found] != 2} {
      fault $name "has [llength $found] clock-to-output arcs in the model, timed in the block: [expr {$timed ? "yes" : "no"}]"
      continue
    }
    # A timer adds the model pin's own capacitance to the load, and the
    # model's tables are indexed from it
    set load [expr {[dict get $model_pins $name capacitance] + ([dict exists $loads $name] ? [dict get $loads $name] : 0.0)}]
    foreach arc $found {
      set clock_slew [get_property [get_ports [dict get $arc related_pin]] slew_max_rise]
      set axes [dict create input_net_transition $clock_slew total_output_net_capacitance $load]
      set side [expr {[dict get $arc early] ? "early" : "late"}]
      foreach edge {rise fall} {
        set model [expr {[lookup $templates [dict get $arc tables cell_$edge] $axes] * [dict get $derates $side]}]
        set block [get_property $port arrival_[expr {$side eq "late" ? "max" : "min"}]_$edge]
        verdict $name $side $edge $model $block
      }
    }
  }
}

# Inputs with no port input delay have no arc in the model
foreach {name arcs} $model_pins {
  if {[llength [get_ports -quiet $name]] == 0} {
    fault $name "is a model pin that the block does not have"
  }
}

puts $report ""
if {[llength $bounded]} {
  puts $report "Bounded by set_max_delay in the SDC, which the model gives as a setup arc, not compared: [join $bounded {, }]"
}
if {[llength $untimed]} {
  puts $report "Not timed in this mode on either side: [join $untimed]"
}
puts $report [format "Compared %d values, worst difference %.1f ps (%s), %d faults" $compared [expr {$worst * 1000}] $worst_at $faults]
if {$compared == 0 || $faults > 0} {
  puts $report "Model check: FAIL"
  close $report
  puts "Model check: FAIL"
  exit 1
}
puts $report "Model check: PASS"
close $report
puts "Model check: PASS"
