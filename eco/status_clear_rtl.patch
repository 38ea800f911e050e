--- a/rtl/hif_regs.sv
+++ b/rtl/hif_regs.sv
@@ -132,6 +132,7 @@
     logic        access_write;
     logic        bank_write;
     logic        status_write;
+    logic        status_clear;
     logic        alarm_write;
     logic        weight_write;
     logic [31:0] register_read;
@@ -156,6 +157,8 @@
                      && (access_weight || (access_word == WORD_SENSOR_LIMIT) || (access_word == WORD_SENSOR_CTRL));
     assign weight_write = access_done && access_write && access_weight;
     assign status_write = access_done && access_write && (access_word == WORD_STATUS);
+    // A STATUS write of zeros clears nothing, so it starts, blocks and ends no clear
+    assign status_clear = status_write && (apb_pwdata[1:0] != 2'b00);
     assign alarm_write = access_done && access_write && (access_word == WORD_ALARM);
 
     // REGISTER BANK
@@ -378,7 +381,7 @@
             // A core reset clears the flags itself
             if (core_in_reset_sync) begin
                 clear_pending <= 2'b00;
-            end else if (status_write) begin
+            end else if (status_clear) begin
                 clear_pending <= (clear_start ? 2'b00 : clear_pending) | apb_pwdata[1:0];
             end else if (clear_start) begin
                 clear_pending <= 2'b00;
@@ -397,10 +400,10 @@
             clear_hide <= 2'b00;
             clear_finish <= 1'b0;
         end else begin
-            clear_finish <= clear_req && clear_ack_sync && (clear_pending == 2'b00) && !status_write;
+            clear_finish <= clear_req && clear_ack_sync && (clear_pending == 2'b00) && !status_clear;
             if (core_in_reset_sync) begin
                 clear_hide <= 2'b00;
-            end else if (status_write) begin
+            end else if (status_clear) begin
                 clear_hide <= clear_hide | apb_pwdata[1:0];
             end else if (clear_finish && !clear_req && (clear_pending == 2'b00)) begin
                 clear_hide <= 2'b00;
