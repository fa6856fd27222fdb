Testbench model of the LBP fraction: nearest integer, halves rounded up

diff --git a/tb/tda_tb_pkg.sv b/tb/tda_tb_pkg.sv
index c0f0440..26b0ecd 100644
--- a/tb/tda_tb_pkg.sv
+++ b/tb/tda_tb_pkg.sv
@@ -111,7 +111,7 @@ package tda_tb_pkg;
     longint unsigned value;
     if (count == 0)
       return 0;
-    value = (longint'(bin_value) * 256) / count;
+    value = (longint'(bin_value) * 512 + longint'(count)) / (2 * longint'(count));
     return (value > 255) ? 255 : int'(value);
   endfunction
 
