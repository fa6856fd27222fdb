# Texture descriptor accumulator, 100 MHz speed grade (level tda_100): the
# specification's limits. Function of the second ECO revision, same outline.

kind  = "block"
kit   = "sky130hd"
cells = 68000                  # twice the estimate of 34,000 placed cells

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer        = "met4"      # signals on met1 to met4
top_supply_layer = "met5"      # power grid on met4 and met5

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

# Corners: setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

# Port budgets in func
[[timing.port]]
name      = ["front_*", "rear_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name    = ["desc_*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput and close latency, from the testbench's FIGURE lines
[[goal]]
figure = "close_latency"       # 180 cycles at two lanes, 240 at one
value  = "bench_close_latency_cycles - 60 * (2 - bench_lanes)"
max    = 180

[[goal]]
figure = "line_event_cycles"   # one line's events: eight merges per view, eight closes
value  = "bench_line_event_cycles"
max    = 2080

# Outline fixed at RTL freeze: the L at 44% starting utilization,
# 2866.72 x 2866.88 um with the northeast notch
[[goal]]
figure = "die_area_um2"
max    = 8218543
