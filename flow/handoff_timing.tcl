# -----------------------------------------------------------------------------
# handoff_timing.tcl: parasitics and timing model at one corner
# -----------------------------------------------------------------------------

set flow_out $::env(HANDOFF_FROM)
set out      $::env(HANDOFF_OUT)
set corner   $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Each corner's cells and extraction rules, as sign-off takes them
set libraries {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
lassign [dict get $libraries $corner] library rc

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(HANDOFF_SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library
foreach lib $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $lib
}
read_def $flow_out/final.def

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own parasitics of this layout where they are given, else the
# router's extraction with the kit's rules of the corner
if {$::env(HANDOFF_SIGNOFF) ne ""} {
  file copy -force $::env(HANDOFF_SIGNOFF)/parasitics/$corner.spef $out/tda_$corner.spef
} else {
  source $::env(FLOW_PARASITICS)
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $out/tda_$corner.spef
}
read_spef $out/tda_$corner.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The model's SDC is the functional one without input drivers, because a
# driver at the clock port would be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set model $out/tda_$corner.lib
write_timing_model -library_name tda_$corner -cell_name tda $model

# Both SRAMs have only a typical view, so the library says that every arc
# through them is an estimate
set note "Arcs through the SRAMs rest on the typical-only SRAM view with a 10% derate, at every corner: estimates."
set handle [open $model]
set text [read $handle]
close $handle
if {[regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text] != 1} {
  error "no library comment in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

puts [format "%s: setup %.3f ns, hold %.3f ns, model and parasitics written" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
