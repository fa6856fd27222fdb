include = ["signoff/tda_100.limits.toml", "signoff/tda_power.toml"]
design  = "build/eco/tda_100_eco3_rdc/design.json"    # made by make eco-src, paths into the patched copy

[files]
synth = "build/eco/tda_100_eco3_rdc/src/build/tda/synth/tda.v"
def   = "build/eco/tda_100_eco3_rdc/flow/final.def"
gds   = "build/eco/tda_100_eco3_rdc/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["build/eco/tda_100_eco3_rdc/src/constraints/tda_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/tda_100_eco3_rdc/src/constraints/tda_shift.sdc"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/eco/tda_100/src/build/tda/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/eco/tda_100/src/build/tda/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched in the layout, and the RTL ties scan_out low."

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

[timing]
max_slew_ns  = 0.5     # the SDC's design limit, which also binds the SRAM pins below
max_delay_ns = 20.0    # crossings 10 ns, resets 10 ns in func and 20 ns in shift

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The SRAM view limits these pins to 0.04 ns, the end of its own tables, which no driver meets. They are held to the SDC's 0.5 ns, the limit that the view gives the macro's other inputs."

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The clk domain reset is asserted asynchronously and released through the reset synchronizer u_core_reset."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "The ring_clk domain reset is asserted asynchronously and released through the reset synchronizer u_ring_reset."

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "In shift mode test_mode bypasses both reset synchronizers, so the ports clear the registers directly. The tester holds both resets released while it shifts."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.stage2"]
reason = "The ring_clk reset state reaches clk through the two-stage synchronizer u_status.u_ring_reset_sync, which makes the clk side ignore the control handshake."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.control_toggle", "u_ring.snapshot_toggle"]
reason = "Control and snapshot request toggles, each into clk through u_status.u_toggle_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.control_ack", "u_status.snapshot_ack"]
reason = "Control and snapshot acknowledge toggles, back into ring_clk through u_ring.u_control_ack_sync and u_ring.u_snapshot_ack_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.settle[4]"]
reason = "The clk side's armed flag, low during a clk reset and for five cycles after its release, reaches ring_clk through the two-stage synchronizer u_ring.u_status_armed_sync, where it clears SNAPSHOT bit 0 and holds snapshot requests."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.control_word"]
reason = "The control word loads only at a toggle flip, once clk has taken the word before, and clk takes it only when the third stage of its copy of the toggle differs from its ack while it does not see the ring reset. A ring reset that meets a load can leave the word mixed, but the toggle change of that reset reaches the third stage no earlier than the reset reaches the two-stage u_status.u_ring_reset_sync, even with one late resolution, so that word is never taken. A clk reset leaves the word alone."

[[crossing]]
scheme = "qualified"
from   = ["u_status.snapshot_data"]
reason = "The snapshot copies have no reset and load only when clk takes a snapshot request. The ring reads them only while SNAPSHOT bit 0 is set, which it clears when it makes a request and whenever its synchronized copy of the clk side's armed flag is low, and sets only from the third stage of its copy of the ack while that flag is high. A clk reset therefore never changes them, and a ring reset clears only the reading side."

[[crossing]]
scheme = "qualified"
from   = ["spare_23_00", "spare_07_00"]
reason = "The copies of the saturated flags, bits 192 and 193 of the snapshot data, are spare flops of revision B and keep their spare names. Like the other snapshot copies they have no reset and load only when clk takes a snapshot request, and the ring reads them only while SNAPSHOT bit 0 is set, so a reset of either domain never changes them under a read."

# -----------------------------------------------------------------------------
# Frozen layout of revision B
# -----------------------------------------------------------------------------

# Metal-only changes: every cell of revision B stays where it is, fill
# cells too, and met5 carries only the grid. The met4 straps share their
# layer with the change's routes, so the mask compare of the project checks
# them shape by shape.
[frozen]
start  = "build/eco/tda_100/src/build/tda/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_07_00", "spare_07_01", "spare_23_00", "spare_23_01", "spare_00_00", "spare_00_01", "spare_01_00", "spare_01_01"]
reason = "The four flops of the third ECO (those of the rear view, with their gates, rebuilt by the mend in cluster 23) and the four of the mend are these spare flops of revision B, whose clock pins join existing clk and ring_clk leaves, so they are new sinks of the frozen clock tree."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

[decks]
density = true    # the kit's density rules on the filled GDS (integration notes, section 7)
