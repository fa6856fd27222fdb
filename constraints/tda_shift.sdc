# -----------------------------------------------------------------------------
# tda_shift.sdc: scan shift mode constraints
# -----------------------------------------------------------------------------

set clk_period      50.0
set ring_clk_period 50.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Ideal clocks before the tree, propagated once ::clock_tree_built is set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is asserted while shifting, which holds every clock gate open
# and selects the scan data of every flop
set_case_analysis 1 [get_ports scan_en]

# The resets bypass their synchronizers in scan test and come from the ports
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates and limits
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays carry twice the margin
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# The SRAM view limits addr0, addr1 and wmask0 to 0.04 ns, the end of its own
# tables, which no driver meets. These pins are held to this design limit
# instead, which is the one that the view gives the macro's other inputs.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set desc_outputs [get_ports {desc_valid desc_last desc_data[*]}]
set other_outputs [get_ports {front_evt_ready front_evt_busy[*] rear_evt_ready rear_evt_busy[*]
                              ring_out_valid ring_out_data[*] scan_out[*]}]
set_load 0.020 $desc_outputs
set_load 0.010 $other_outputs

# -----------------------------------------------------------------------------
# Port budgets, 40% of the shift period from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]
set clk_budget       [expr {0.4 * $clk_period}]
set ring_clk_budget  [expr {0.4 * $ring_clk_period}]

# Ports of the clk domain
set clk_inputs [get_ports {front_pix_* front_evt_valid front_evt_close front_evt_a[*] front_evt_b[*]
                           rear_pix_* rear_evt_valid rear_evt_close rear_evt_a[*] rear_evt_b[*]
                           desc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {front_evt_ready front_evt_busy[*] rear_evt_ready rear_evt_busy[*]
                            desc_valid desc_last desc_data[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0         $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0         $clk_outputs

# Ports of the ring_clk domain, scan chain 7 included
set ring_clk_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_clk_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay  {*}$ring_clk_outside -max $ring_clk_budget $ring_clk_inputs
set_input_delay  {*}$ring_clk_outside -min 0.0              $ring_clk_inputs
set_output_delay {*}$ring_clk_outside -max $ring_clk_budget $ring_clk_outputs
set_output_delay {*}$ring_clk_outside -min 0.0              $ring_clk_outputs

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous, so every crossing gets a bound of one functional
# clk period without clock latency in place of the phase that the timer
# assumes, and no hold check. The capturing registers are the first
# synchronizer stages and the registers that take data qualified by a
# synchronized handshake.
set crossing_bound 12.5
set ring_to_clk [get_cells {u_status.u_ring_reset_sync.stage1* u_status.u_toggle_sync.stage1*
                            u_status.enable* u_status.min_count*}]
set clk_to_ring [get_cells {u_ring.u_control_ack_sync.stage1* u_ring.u_snapshot_ack_sync.stage1*
                            u_ring.ring_out_data* u_ring.reply_high*}]

# Ring reset, control and snapshot toggles, and the control word into clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_clk
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_clk

# Control and snapshot acks, and the snapshot counts into ring_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $clk_to_ring
set_false_path -hold -from [get_clocks clk] -to $clk_to_ring

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The resets are asynchronous to both clocks, and in shift mode they reach
# every register through the bypass, so each is bounded by the port budget
set_max_delay $clk_budget -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
