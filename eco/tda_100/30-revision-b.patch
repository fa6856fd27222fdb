Revision B of the grade: spare cell clusters, and the clock tree built from inverters and buffers

--- a/flow/config.mk
+++ b/flow/config.mk
@@ -103,7 +103,16 @@
 export TDA_SCAN_CHAINS        = $(TDA_OUT)/scan_chains.txt
 export POST_GLOBAL_PLACE_TCL  = $(TDA_FLOW)/scan_stitch.tcl
 
-export PRE_DETAIL_PLACE_TCL   = $(TDA_FLOW)/padding.tcl
+# Spare cells of revision B: clusters of this mix, type and count, at the
+# units' centres and wherever a register would lie farther than the reach in
+# um from every cluster. They are placed before legalization and then fixed.
+# The placed check holds the layout to the cluster count that this gives.
+export TDA_SPARE_MIX      = sdfrtp_1 2 nand2_1 2 nor2_1 1 a21oi_1 1 o21ai_0 1 o22ai_1 1 xor2_1 1 mux2_1 1 inv_1 2 buf_8 1 dlygate4sd3_1 1 fa_1 1
+export TDA_SPARE_REACH    = 250
+export TDA_SPARE_CLUSTERS = 32
+
+export PRE_DETAIL_PLACE_TCL   = $(TDA_FLOW)/spares.tcl
+export POST_DETAIL_PLACE_TCL  = $(TDA_FLOW)/spares_fix.tcl
 
 # -----------------------------------------------------------------------------
 # Clock tree and timing repair
@@ -117,7 +126,13 @@
 # hold repair stays at some tens of buffers. The arguments replace the
 # builder's stock ones, so the sinks are not clustered first.
 export TDA_CLOCK_SKEW = 0.15
-export CTS_ARGS       = -max_skew $(TDA_CLOCK_SKEW)
+
+# Left to itself the tree builder kept the grade's tree to the clock buffer
+# family, which it reported as 23% more latency, and the tree came out 1.2 ns
+# longer than the base's. It is given the inverters and buffers that the
+# base's tree is built from.
+export TDA_CLOCK_CELLS = clkinv_4 clkinv_8 clkinv_16 inv_8 inv_12 inv_16 buf_8 clkbuf_8 clkbuf_16
+export CTS_ARGS        = -max_skew $(TDA_CLOCK_SKEW) -buf_list "$(addprefix sky130_fd_sc_hd__,$(TDA_CLOCK_CELLS))"
 
 export SKIP_CTS_REPAIR_TIMING = 1
 export PRE_CTS_TCL            = $(TDA_FLOW)/padding.tcl
