Sensor alarm output enable (SENSOR_CTRL[1]), release 1.2: the RTL change.
make alarm-sources applies it with patch -p1 after release 1.1's patches to a copy of the
sources under build/alarm/src; rtl/ itself stays as released in 1.0.
--- a/rtl/hif_regs.sv
+++ b/rtl/hif_regs.sv
@@ -199,6 +199,19 @@
 
     assign sensor_en = sensor_enable;
 
+    // ALARM OUTPUT ENABLE
+    // A plain pclk register beside the bank, since it was made from a spare flop in metal
+
+    logic alarm_enable;
+    logic alarm_enable_written;
+
+    assign alarm_enable_written = (access_done && access_write && (access_word == WORD_SENSOR_CTRL)) ? apb_pwdata[1]
+                                                                                                   : alarm_enable;
+
+    always_ff @(posedge pclk) begin
+        alarm_enable <= preset || alarm_enable_written;
+    end
+
     // Read multiplexer
     always_comb begin
         register_read = 32'd0;
@@ -209,7 +222,7 @@
             WORD_SENSOR_LIMIT: register_read = {8'd0, droop_limit, 6'd0, temp_limit};
             WORD_SENSOR: register_read = {8'd0, sensor_droop, 6'd0, sensor_temp};
             WORD_ALARM: register_read = {30'd0, sensor_alarm_bits};
-            WORD_SENSOR_CTRL: register_read = {31'd0, sensor_enable};
+            WORD_SENSOR_CTRL: register_read = {30'd0, alarm_enable, sensor_enable};
             default: begin
                 for (int c = 0; c < NUM_CLASSES; c++) begin
                     if (setup_word == WORD_WEIGHT + 11'(c)) begin
@@ -239,7 +252,7 @@
         end else begin
             sample_taken <= sensor_enable;
             sensor_alarm_bits <= sensor_alarm_next;
-            sensor_alarm <= |sensor_alarm_next;
+            sensor_alarm <= |sensor_alarm_next && alarm_enable_written;
         end
     end
 
