include = "signoff/tda.limits.toml"
design  = "design.json"

[files]
synth = "build/tda/synth/tda.v"
def   = "build/tda/flow/final.def"
gds   = "build/tda/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tda_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tda_shift.sdc"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL ties scan_out low"
