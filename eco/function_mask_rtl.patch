Function mask (FMASK at 0x00C), release 1.1: the RTL change.
make eco-sources applies it with patch -p1 to a copy of the sources under build/eco/src;
rtl/ itself stays as released in 1.0.

--- a/rtl/hif.sv
+++ b/rtl/hif.sv
@@ -161,6 +161,8 @@
     logic [7:0]   tbl_index;
     logic [1:0]   tbl_dword;
     logic [31:0]  tbl_wdata;
+    logic         tbl_fmask;
+    logic         function_mask;
     logic         tbl_ack;
     logic [31:0]  tbl_rdata;
     logic         seq_error_event;
@@ -379,8 +381,10 @@
         .tbl_index     (tbl_index),
         .tbl_dword     (tbl_dword),
         .tbl_wdata     (tbl_wdata),
+        .tbl_fmask     (tbl_fmask),
         .tbl_ack       (tbl_ack),
-        .tbl_rdata     (tbl_rdata)
+        .tbl_rdata     (tbl_rdata),
+        .function_mask (function_mask)
     );
 
     hif_regs #(
@@ -411,8 +415,10 @@
         .tbl_index       (tbl_index),
         .tbl_dword       (tbl_dword),
         .tbl_wdata       (tbl_wdata),
+        .tbl_fmask       (tbl_fmask),
         .tbl_ack         (tbl_ack),
         .tbl_rdata       (tbl_rdata),
+        .function_mask   (function_mask),
         .seq_error_event (seq_error_event),
         .kind_error_event(kind_error_event)
     );
--- a/rtl/hif_completion.sv
+++ b/rtl/hif_completion.sv
@@ -35,8 +35,11 @@
     input  logic [7:0]                   tbl_index,
     input  logic [1:0]                   tbl_dword,
     input  logic [31:0]                  tbl_wdata,
+    input  logic                         tbl_fmask,
     output logic                         tbl_ack,
-    output logic [31:0]                  tbl_rdata
+    output logic [31:0]                  tbl_rdata,
+
+    output logic                         function_mask
 );
 
     localparam int QUEUE_DEPTH = 128;
@@ -409,6 +412,26 @@
     logic         pending_set;
     logic         pending_clear;
 
+    // FUNCTION MASK
+
+    // FMASK comes as a PBA access with its own flag and is written in the reply cycle, the edge at which
+    // the acknowledge rises. While it is set every vector counts as masked
+    logic fmask_write;
+    logic fmask_set_ahead;
+    logic head_masked;
+    logic deferred_masked;
+
+    assign fmask_write = (table_state == TABLE_REPLY) && tbl_fmask && tbl_write;
+    assign fmask_set_ahead = fmask_write && tbl_wdata[0];
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            function_mask <= 1'b0;
+        end else if (fmask_write) begin
+            function_mask <= tbl_wdata[0];
+        end
+    end
+
     // PENDING SEARCH
 
     logic [255:0]                ready_bits;      // pending and unmasked
@@ -431,7 +454,7 @@
             for (int group = 0; group < SEARCH_GROUPS; group++) begin
                 group_ready[group] <= |ready_bits[16 * group +: 16];
             end
-            search_valid <= |group_ready;
+            search_valid <= (|group_ready) && !function_mask;
         end
     end
 
@@ -446,7 +469,7 @@
 
     // A pending clear or a mask write reaches the result two cycles later, and the slot must not load a
     // vector that the result still shows from before it
-    assign search_event = pending_clear || (table_write_go && table_dword_select[3]);
+    assign search_event = pending_clear || (table_write_go && table_dword_select[3]) || fmask_write;
     assign search_quiet = (search_settle == 2'b00);
 
     always_ff @(posedge clk) begin
@@ -550,6 +573,7 @@
     logic                   table_write_ahead;
     logic                   head_write_ahead;
     logic                   deferred_write_ahead;
+    logic                   fmask_lowers;
 
     // A class blocks the head while its oldest write has an earlier tag
     always_comb begin
@@ -561,19 +585,22 @@
 
     // The deferred interrupt goes ahead of the head, also while the search still has a vector for it
     assign deferred_go = (out_state == OUT_IDLE) && deferred_valid && !table_write_go;
-    assign deferred_drop = deferred_go && deferred_mask;
-    assign deferred_release = deferred_go && !deferred_mask;
+    assign head_masked = head_mask || function_mask;
+    assign deferred_masked = deferred_mask || function_mask;
+    assign deferred_drop = deferred_go && deferred_masked;
+    assign deferred_release = deferred_go && !deferred_masked;
 
     assign head_go = (out_state == OUT_IDLE) && !deferred_busy && !search_valid && search_quiet && head_valid
                   && !table_write_go && !(|head_blocked);
-    assign head_drop = head_go && head_kind && head_mask;
-    assign head_release = head_go && !(head_kind && head_mask);
+    assign head_drop = head_go && head_kind && head_masked;
+    assign head_release = head_go && !(head_kind && head_masked);
 
     assign out_finish = ((out_state == OUT_REQUEST) && cpl_grant && cpl_done)
                      || ((out_state == OUT_WAIT_DONE) && cpl_done);
 
     // A requested interrupt whose vector gets masked before the grant leaves as if dropped at release
-    assign out_withdraw = (out_state == OUT_REQUEST) && !cpl_grant && (out_select ? deferred_mask : (head_kind && head_mask));
+    assign out_withdraw = (out_state == OUT_REQUEST) && !cpl_grant
+                       && (out_select ? deferred_masked : (head_kind && head_masked));
     assign out_leave = out_finish || out_withdraw;
     assign head_leave = head_drop || (out_leave && !out_select);
     assign deferred_leave = deferred_drop || (out_leave && out_select);
@@ -584,6 +611,11 @@
     assign head_write_ahead = table_write_ahead && head_kind && head_index_hit;
     assign deferred_write_ahead = table_write_ahead && deferred_index_hit;
 
+    // A write that sets FMASK lowers an interrupt's request in its reply cycle, as a vector's mask write
+    // does: the slot's while it releases or requests, the head's when it holds an interrupt
+    assign fmask_lowers = fmask_set_ahead
+                       && (head_kind || (deferred_valid && (out_select || (out_state == OUT_IDLE))));
+
     always_ff @(posedge clk) begin
         if (reset) begin
             out_state <= OUT_IDLE;
@@ -625,6 +657,9 @@
                     end
                 end
             endcase
+            if (fmask_lowers) begin
+                cpl_req_valid <= 1'b0;
+            end
 
             if (head_load_completion || head_load_interrupt) begin
                 head_valid <= 1'b1;
--- a/rtl/hif_regs.sv
+++ b/rtl/hif_regs.sv
@@ -32,8 +32,10 @@
     output logic [7:0]                  tbl_index,
     output logic [1:0]                  tbl_dword,
     output logic [31:0]                 tbl_wdata,
+    output logic                        tbl_fmask,
     input  logic                        tbl_ack,
     input  logic [31:0]                 tbl_rdata,
+    input  logic                        function_mask,
 
     input  logic                        seq_error_event,
     input  logic                        kind_error_event
@@ -48,6 +50,7 @@
     localparam logic [10:0] WORD_ID = 11'h000;
     localparam logic [10:0] WORD_CONFIG = 11'h001;
     localparam logic [10:0] WORD_STATUS = 11'h002;
+    localparam logic [10:0] WORD_FMASK = 11'h003;
     localparam logic [10:0] WORD_WEIGHT = 11'h004;
     localparam logic [10:0] WORD_SENSOR_LIMIT = 11'h010;
     localparam logic [10:0] WORD_SENSOR = 11'h011;
@@ -119,6 +122,8 @@
     } apb_state_t;
 
     apb_state_t  apb_state;
+    logic        fmask_setup;
+    logic [12:0] paddr_decode;
     logic [10:0] setup_word;
     logic        setup;
     logic        setup_table;
@@ -133,12 +138,17 @@
     logic        access_weight;
     logic [1:0]  sensor_alarm_bits;
 
-    assign setup_word = apb_paddr[12:2];
+    // FMASK goes through the core as an access to PBA word 0 that carries its own flag, so the
+    // table path serves it unchanged
+    assign fmask_setup = (apb_paddr[12:2] == WORD_FMASK);
+    assign paddr_decode = fmask_setup ? 13'h0800 : apb_paddr;
+
+    assign setup_word = paddr_decode[12:2];
     // A transfer whose setup cycle fell inside the APB reset is taken up in its access cycle
     assign setup = apb_psel && (apb_state == APB_IDLE) && !apb_pready;
 
     // MSI-X table from 0x1000, PBA words at 0x800
-    assign setup_table = apb_paddr[12] || (apb_paddr[12:5] == 8'h40);
+    assign setup_table = paddr_decode[12] || (paddr_decode[12:5] == 8'h40);
 
     assign access_done = apb_psel && apb_penable && apb_pready;
     assign access_weight = (access_word >= WORD_WEIGHT) && (access_word < WORD_WEIGHT + 11'(NUM_CLASSES));
@@ -238,6 +248,7 @@
     logic        table_req;
     logic        table_write_bundle;
     logic        table_pba_bundle;
+    logic        table_fmask_bundle;
     logic [7:0]  table_index_bundle;
     logic [1:0]  table_dword_bundle;
     logic [31:0] table_wdata_bundle;
@@ -308,9 +319,10 @@
     always_ff @(posedge pclk) begin
         if (setup && setup_table) begin
             table_write_bundle <= apb_pwrite;
-            table_pba_bundle <= !apb_paddr[12];
-            table_index_bundle <= apb_paddr[12] ? apb_paddr[11:4] : {5'd0, apb_paddr[4:2]};
-            table_dword_bundle <= apb_paddr[12] ? apb_paddr[3:2] : 2'd0;
+            table_pba_bundle <= !paddr_decode[12];
+            table_fmask_bundle <= fmask_setup;
+            table_index_bundle <= paddr_decode[12] ? paddr_decode[11:4] : {5'd0, paddr_decode[4:2]};
+            table_dword_bundle <= paddr_decode[12] ? paddr_decode[3:2] : 2'd0;
             table_wdata_bundle <= apb_pwdata;
         end
     end
@@ -444,12 +456,14 @@
         if (table_take) begin
             tbl_write <= table_write_bundle;
             tbl_pba <= table_pba_bundle;
+            tbl_fmask <= table_fmask_bundle;
             tbl_index <= table_index_bundle;
             tbl_dword <= table_dword_bundle;
             tbl_wdata <= table_wdata_bundle;
         end
+        // FMASK reads the core's function mask, which the completion unit has updated by the acknowledge
         if (tbl_req && tbl_ack) begin
-            table_rdata_core <= tbl_rdata;
+            table_rdata_core <= tbl_fmask ? {31'd0, function_mask} : tbl_rdata;
         end
     end
 
