# -----------------------------------------------------------------------------
# stage_report.tcl: setup and hold of a saved stage at one corner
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
source $::env(FLOW_PARASITICS)

# Estimated wires up to global routing, extracted ones after detailed routing
proc parasitics {stage rc_rules spef} {
  if {[string match 5_route* $stage]} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
  } elseif {[string match 5_1_grt* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Both modes
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set summary [open $reports/${stage}_$corner.rpt w]
puts $summary [format "%-12s %-14s %-6s %10s %12s %10s %9s %9s" Stage Corner Mode "Setup ns" "TNS ns" "Hold ns" "Setup #" "Hold #"]
foreach {mode sdc} [list func $root/constraints/tda_func.sdc shift $root/constraints/tda_shift.sdc] {
  read_sdc $sdc
  parasitics $stage $rc_rules $reports/${stage}_$corner.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns   [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
  set setup_count [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set hold_count  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts $summary [format "%-12s %-14s %-6s %10.3f %12.3f %10.3f %9d %9d" $stage $corner $mode $setup $tns $hold $setup_count $hold_count]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_${corner}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $reports/${stage}_${corner}_${mode}_hold.rpt
}
close $summary
