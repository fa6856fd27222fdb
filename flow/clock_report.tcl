# -----------------------------------------------------------------------------
# clock_report.tcl: insertion delay and skew of each clock at one corner
# -----------------------------------------------------------------------------

set root    $::env(FLOW_ROOT)
set stage   $::env(FLOW_STAGE)
set corner  $::env(FLOW_CORNER)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Each corner's cells and extraction rules, as sign-off takes them
set libraries {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
lassign [dict get $libraries $corner] library rc
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library
foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $root/constraints/tda_func.sdc
source $::env(FLOW_PARASITICS)
if {[string match 5_route* $stage]} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $reports/${stage}_$corner.spef
  read_spef $reports/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Arrivals at the clock pins
# -----------------------------------------------------------------------------

# Rising arrivals at each register and SRAM clock pin, late for the insertion
# delay and skew, early for the shortest insertion. The SRAM pins are the
# macros' clk0 and clk1, which the timer counts among the registers.
proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}]
}

set handle [open $reports/clock_${stage}_$corner.rpt w]
puts $handle "Clock insertion delay and skew, $stage, $corner, rising edge, ns"
puts $handle [format "%-9s %-10s %6s %8s %8s %8s %8s %8s" Clock Sinks Count "Earliest" "Late min" "Late max" "Mean" "Skew"]
foreach clock [get_clocks *] {
  set late  [dict create registers {} srams {} all {}]
  set early [dict create registers {} srams {} all {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set group [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "srams" : "registers"}]
    foreach key [list $group all] {
      dict lappend late  $key [get_property $pin arrival_max_rise]
      dict lappend early $key [get_property $pin arrival_min_rise]
    }
  }
  dict for {group values} $late {
    if {[llength $values] == 0} {
      continue
    }
    lassign [spread $values] low high mean
    set earliest [lindex [spread [dict get $early $group]] 0]
    puts $handle [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" [get_name $clock] $group [llength $values] \
      $earliest $low $high $mean [expr {$high - $low}]]
  }
}
close $handle
