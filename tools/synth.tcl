# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of the accumulator
# -----------------------------------------------------------------------------

lassign $argv run out lib_dir sdc

set pdk      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner comes first, since the first library sets the units. The SRAM
# views are the run-time copies without the 0.04 ns pin limit.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
read_liberty $lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The platform's list: probe points and low-power cells
set_dont_use {sky130_fd_sc_hd__probe*_p_8 sky130_fd_sc_hd__lpflow_*}

# -----------------------------------------------------------------------------
# Sources, in the order design.json gives them
# -----------------------------------------------------------------------------

set handle [open design.json]
set design [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed
set sources [regexp -all -inline {[^\s",]+} $listed]

read_rtl -top tda {*}$sources

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Registers keep their names and values as written, so that the sign-off RTL
# comparison and eqcheck pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The counting run keeps each unit as a module, with logic optimized across
# the borders as in the flat run
if {$run eq "count"} {
  set_keep_hierarchy -all -in_place
}

# -----------------------------------------------------------------------------
# Constraints and synthesis
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

if {$run eq "count"} {
  synthesize
} else {
  synthesize -stages $out/stages
}

report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/tda.v
