--- a/rtl/hif.sv
+++ b/rtl/hif.sv
@@ -1,6 +1,6 @@
 // Host write engine: packet core channel in, PCIe memory write TLPs out.
 module hif #(
-    parameter int NUM_CLASSES = 4
+    parameter int NUM_CLASSES = 8
 ) (
     // CORE CLOCK AND RESET
     input  logic         clk,
