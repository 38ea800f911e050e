--- a/rtl/hif_stage.sv
+++ b/rtl/hif_stage.sv
@@ -49,6 +49,7 @@
     input  logic [8:0]             free_slot,
     input  logic [2:0]             free_class,
     output logic                   read_yield,
+    input  logic [NUM_CLASSES-1:0] credit_wait,
 
     output logic                   seq_error_event,
     output logic                   kind_error_event
@@ -223,9 +224,11 @@
 
     // A class that waits for credits keeps its beats, and the bank that each one takes follows the
     // reads of other classes, so one bank can fill while the other has room. Once the bank left
-    // to the writer runs low, a beat of a class past the balance limit towards it is written to
-    // the bank being read instead, and the read waits one cycle.
+    // to the writer runs low, a beat of such a class past the balance limit towards it is written
+    // to the bank being read instead, and the read waits one cycle. A class that is being sent
+    // never makes the read wait, since its beats leave both banks as they arrive.
     assign read_yield = reader_busy && beat_ready && candidate_valid[reader_bank] && bank_low[!reader_bank]
+                        && credit_wait[beat_class[CLASS_BITS-1:0]]
                         && (reader_bank ? heavy_bank0[beat_class[CLASS_BITS-1:0]] : heavy_bank1[beat_class[CLASS_BITS-1:0]]);
 
     // Writer takes the bank that the reader leaves free in this cycle
--- a/rtl/hif_arbiter.sv
+++ b/rtl/hif_arbiter.sv
@@ -47,7 +47,8 @@
     output logic [8:0]                    grant_slot,
     output logic [15:0]                   grant_tag,
     output logic                          grant_ro,
-    input  logic                          grant_room
+    input  logic                          grant_room,
+    output logic [NUM_CLASSES-1:0]        credit_wait       // head write lacks credits
 );
 
     localparam int INDEX_BITS = $clog2(NUM_CLASSES);
@@ -193,6 +194,14 @@
         end
     end
 
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            credit_wait <= '0;
+        end else begin
+            credit_wait <= (loaded | head_valid) & ~cover_one;
+        end
+    end
+
     // STAGE B
     logic [NUM_CLASSES-1:0]       data_ready;
     logic [NUM_CLASSES-1:0]       credit_ready;
@@ -201,6 +210,14 @@
     logic [NUM_CLASSES-1:0]       holding;
     logic [NUM_CLASSES-1:0]       waiting;
     logic signed [10:0]           share [NUM_CLASSES];
+    logic [NUM_CLASSES-1:0][8:0]  reach;            // deficit left after 2^j rounds
+    logic [8:0]                   reach_found;
+    logic                         reach_lower;
+    logic [7:0]                   round_select;     // 2^j rounds in this refill, one-hot
+    logic [15:0]                  stretched;
+    logic signed [11:0]           after_rounds [NUM_CLASSES][8];
+    logic signed [10:0]           round_value;
+    logic signed [10:0]           one_round [NUM_CLASSES];
     logic signed [10:0]           refilled [NUM_CLASSES];
     logic signed [10:0]           deficit_next [NUM_CLASSES];
     logic                         continue_pick;
@@ -235,8 +252,41 @@
             holding[c] = positive[c] && (setup[c] || (loaded[c] && tlp_first[c] && credit_ready[c] && !issue_room[c]));
             waiting[c] = data_ready[c] || setup[c];
             share[c] = signed'({3'd0, weight[c] == 8'd0 ? 8'd1 : weight[c]});
-            refilled[c] = (positive[c] ? 11'sd0 : deficit[c]) + share[c];
-            fresh[c] = refilled[c] > 11'sd0 && deficit[c] != -DEBT_LIMIT;
+            for (int j = 0; j < 8; j++) begin
+                stretched = {8'd0, share[c][7:0]} << j;
+                after_rounds[c][j] = {deficit[c][10], deficit[c]}
+                                     + signed'({3'd0, |stretched[15:9] ? 9'd511 : stretched[8:0]});
+                reach[c][j] = after_rounds[c][j] > 12'sd0;
+            end
+            reach[c][8] = 1'b1;
+            one_round[c] = (positive[c] ? 11'sd0 : deficit[c]) + share[c];
+            fresh[c] = one_round[c] > 11'sd0 && deficit[c] != -DEBT_LIMIT;
+        end
+
+        // A refill adds as many rounds at once as it can while no ready class gets deficit back
+        // before the last of them, so a ready class waits one cycle per step and not one per round.
+        // 256 rounds clear the debt limit at weight 1. A class that gets deficit back within the
+        // rounds starts from its weight, as it would in the round after.
+        for (int j = 0; j < 9; j++) begin
+            reach_found[j] = 1'b0;
+            for (int c = 0; c < NUM_CLASSES; c++) begin
+                reach_found[j] = reach_found[j] || (data_ready[c] && reach[c][j]);
+            end
+        end
+        round_select = 8'd1;
+        reach_lower = reach_found[0] || reach_found[1];
+        for (int j = 2; j < 9; j++) begin
+            if (!reach_lower && reach_found[j]) begin
+                round_select = 8'd1 << (j - 1);
+            end
+            reach_lower = reach_lower || reach_found[j];
+        end
+        for (int c = 0; c < NUM_CLASSES; c++) begin
+            refilled[c] = 11'sd0;
+            for (int j = 0; j < 8; j++) begin
+                round_value = (j == 0) ? one_round[c] : reach[c][j] ? share[c] : after_rounds[c][j][10:0];
+                refilled[c] = refilled[c] | (round_select[j] ? round_value : 11'sd0);
+            end
         end
 
         // priority: the open write, then the completion, then round robin
@@ -293,7 +343,7 @@
 
         for (int c = 0; c < NUM_CLASSES; c++) begin
             granted[c] = data_pick && int'(data_class) == c;
-            deficit_next[c] = refill ? refilled[c] : deficit[c];
+            deficit_next[c] = refill ? refilled[c][10:0] : deficit[c];
             if (granted[c]) begin
                 deficit_next[c] = deficit_next[c] - signed'({8'd0, tlp_beats[c]});
             end
--- a/rtl/hif.sv
+++ b/rtl/hif.sv
@@ -110,6 +110,7 @@
     logic [8:0]   free_slot;
     logic [2:0]   free_class;
     logic         read_yield;
+    logic [NUM_CLASSES-1:0] credit_wait;
 
     // WINDOW TO ARBITER
     logic [NUM_CLASSES-1:0]         head_valid;
@@ -228,6 +229,7 @@
         .free_slot       (free_slot),
         .free_class      (free_class),
         .read_yield      (read_yield),
+        .credit_wait     (credit_wait),
         .seq_error_event (seq_error_event),
         .kind_error_event(kind_error_event)
     );
@@ -304,7 +306,8 @@
         .grant_slot   (grant_slot),
         .grant_tag    (grant_tag),
         .grant_ro     (grant_ro),
-        .grant_room   (grant_room)
+        .grant_room   (grant_room),
+        .credit_wait  (credit_wait)
     );
 
     hif_tlp #(
