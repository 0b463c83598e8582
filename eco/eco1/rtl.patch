diff --git a/rtl/dtl_regs.sv b/rtl/dtl_regs.sv
index 548904c..42b13d3 100644
--- a/rtl/dtl_regs.sv
+++ b/rtl/dtl_regs.sv
@@ -83,7 +83,7 @@ module dtl_regs (
     pages_y:     8'd1,
     rotation:    '0,
     mirror:      1'b0,
-    outstanding: 6'd32,
+    outstanding: 6'd48,
     qos_normal:  '0,
     qos_urgent:  '0,
     qos_lines:   4'd4,
