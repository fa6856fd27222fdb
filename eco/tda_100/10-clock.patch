Speed grade: clk at 100 MHz (10.0 ns), and the crossing bound of one clk period in both modes

--- a/constraints/tda_func.sdc
+++ b/constraints/tda_func.sdc
@@ -2,7 +2,7 @@
 # tda_func.sdc: functional mode constraints
 # -----------------------------------------------------------------------------
 
-set clk_period      12.5
+set clk_period      10.0
 set ring_clk_period 50.0
 
 # -----------------------------------------------------------------------------
--- a/constraints/tda_shift.sdc
+++ b/constraints/tda_shift.sdc
@@ -101,7 +101,7 @@
 # assumes, and no hold check. The capturing registers are the first
 # synchronizer stages and the registers that take data qualified by a
 # synchronized handshake.
-set crossing_bound 12.5
+set crossing_bound 10.0
 set ring_to_clk [get_cells {u_status.u_ring_reset_sync.stage1* u_status.u_toggle_sync.stage1*
                             u_status.enable* u_status.min_count*}]
 set clk_to_ring [get_cells {u_ring.u_control_ack_sync.stage1* u_ring.u_snapshot_ack_sync.stage1*
--- a/design.json
+++ b/design.json
@@ -24,7 +24,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
+    {"port": "clk", "period_ns": 10.0, "target_ns": 10.0},
     {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
