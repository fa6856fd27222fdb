# -----------------------------------------------------------------------------
# write_def.tcl: DEF and netlist of a finished stage
# -----------------------------------------------------------------------------

read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb
write_def $::env(FLOW_DEF)
write_verilog [file rootname $::env(FLOW_DEF)].v
