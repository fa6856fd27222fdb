# -----------------------------------------------------------------------------
# path_classes.tcl: worst setup slack by path class at the slow corner
# -----------------------------------------------------------------------------

set root    $::env(FLOW_ROOT)
set stage   $::env(FLOW_STAGE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$stage.odb
source $::env(FLOW_PARASITICS)

# Ideal clocks and placement estimates before the tree. After routing, the
# stage report's extraction with propagated clocks, read ahead of the
# constraints so that the port budgets start at the extracted mean arrival.
# A sign-off run's extraction may be named instead (FLOW_SPEF).
if {[string match 5_route* $stage]} {
  set ::clock_tree_built 1
  if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
  } else {
    read_spef $reports/${stage}_ss_100C_1v60.spef
  }
  read_sdc $root/constraints/tda_func.sdc
} elseif {$stage eq "4_cts"} {
  set ::clock_tree_built 1
  read_sdc $root/constraints/tda_func.sdc
  estimate_parasitics -placement
} else {
  read_sdc $root/constraints/tda_func.sdc
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# The first class whose start and end patterns both match takes the path.
# A start pattern of "*" matches any start point.
set classes {
  "bank update loops"        *                 {u_*_port_*.write_word* u_*_port_*.write1_word* u_*_port_*.write2_word*}
  "pair-count accumulators"  *                 {u_descriptor.*u_lane*pair_count*}
  "event queue logic"        *                 {u_front_queue.* u_rear_queue.*}
  "ECO 1 rounding"           *                 {u_descriptor.u_lbp_norm.*}
  "desc_ready enable tree"   {desc_ready}      *
  "descriptor outputs"       *                 {desc_valid desc_last desc_data*}
  "segmenter outputs"        *                 {front_evt_* rear_evt_*}
  "SRAM read paths"          {*.u_macro}       *
  "SRAM write paths"         *                 {*.u_macro}
  "crossings and resets"     {rst_n ring_rst_n ring_in_* u_ring.* u_status.u_* u_core_reset.* u_ring_reset.*} *
  "other inputs"             {front_* rear_* scan_*} *
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Instance or port name of a path's start or end
proc point_name {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    return [file dirname $name]
  }
  return $name
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set worst  [dict create]
set count  [dict create]
set failed [dict create]
set paths  [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $paths {
  set start [point_name [get_property $path startpoint]]
  set end   [point_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class ""
  foreach {name start_patterns end_patterns} $classes {
    if {[matches $start $start_patterns] && [matches $end $end_patterns]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    set class "other: [unit_of $start] to [unit_of $end]"
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  dict incr count $class
  if {$slack < 0} {
    dict incr failed $class
  } elseif {![dict exists $failed $class]} {
    dict set failed $class 0
  }
}

set source [expr {[info exists ::env(FLOW_SPEF)] ? "sign-off extraction" : "flow"}]
set report [open $reports/path_classes_$stage.rpt w]
puts $report "Setup at ss_100C_1v60 by path class, $stage ($source), endpoints within 1 ns of failing"
puts $report ""
puts $report [format "%-44s %10s %10s %10s" Class "Worst ns" Endpoints Failing]
foreach class [lsort -command {apply {{a b} {
    expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
  }}} [dict keys $worst]] {
  puts $report [format "%-44s %10.3f %10d %10d" $class [dict get $worst $class] [dict get $count $class] [dict get $failed $class]]
}
close $report
