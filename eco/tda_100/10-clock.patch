Speed grade: clk at 100 MHz (10.0 ns) in functional mode

--- a/constraints/tda_func.sdc
+++ b/constraints/tda_func.sdc
@@ -2,7 +2,7 @@
 # tda_func.sdc: functional mode constraints
 # -----------------------------------------------------------------------------
 
-set clk_period      12.5
+set clk_period      10.0
 set ring_clk_period 50.0
 
 # -----------------------------------------------------------------------------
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
