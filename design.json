{
  "top": "tda",
  "files": [
    "rtl/tda_pkg.sv",
    "rtl/tda_sync.sv",
    "rtl/tda_reset_sync.sv",
    "rtl/tda_clock_gate.sv",
    "rtl/tda_sram_line.sv",
    "rtl/tda_sram_bank.sv",
    "rtl/tda_pixel_in.sv",
    "rtl/tda_window.sv",
    "rtl/tda_bank_port.sv",
    "rtl/tda_label_count.sv",
    "rtl/tda_event_queue.sv",
    "rtl/tda_sequencer.sv",
    "rtl/tda_divider.sv",
    "rtl/tda_lbp_norm.sv",
    "rtl/tda_lane.sv",
    "rtl/tda_descriptor.sv",
    "rtl/tda_desc_out.sv",
    "rtl/tda_ring.sv",
    "rtl/tda_status.sv",
    "rtl/tda.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tda_tb",
    "files": ["tb/tda_tb_pkg.sv", "tb/tda_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=stalls", "+test=stalls +seed=2",
                 "+test=hazards +part=1", "+test=hazards +part=2", "+test=hazards +part=3",
                 "+test=resets", "+test=ring", "+test=queue_fill"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tda_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tda_func.sdc"]},
  "goal": {"figure": "line_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Texture descriptor accumulator specification", "SRT division lookup tables"]}
}
