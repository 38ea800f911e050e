--- a/rtl/hif_arbiter.sv
+++ b/rtl/hif_arbiter.sv
@@ -197,7 +197,9 @@
     logic [NUM_CLASSES-1:0]       data_ready;
     logic [NUM_CLASSES-1:0]       credit_ready;
     logic [NUM_CLASSES-1:0]       positive;         // deficit left in this round
+    logic [NUM_CLASSES-1:0]       fresh;            // deficit left once the round is refilled
     logic [NUM_CLASSES-1:0]       holding;
+    logic [NUM_CLASSES-1:0]       waiting;
     logic signed [10:0]           share [NUM_CLASSES];
     logic signed [10:0]           refilled [NUM_CLASSES];
     logic signed [10:0]           deficit_next [NUM_CLASSES];
@@ -207,15 +209,15 @@
     logic                         round_try;
     logic                         hungry_found;
     logic [INDEX_BITS-1:0]        hungry_winner;
-    logic                         ready_found;
-    logic [INDEX_BITS-1:0]        ready_winner;
+    logic                         fresh_found;
+    logic [INDEX_BITS-1:0]        fresh_winner;
     logic                         refill;
     logic                         round_pick;
     logic                         data_pick;
     logic [INDEX_BITS-1:0]        data_class;
     logic [INDEX_BITS-1:0]        completion_class;
     logic [2*NUM_CLASSES-1:0]     hungry;
-    logic [2*NUM_CLASSES-1:0]     ready_twice;
+    logic [2*NUM_CLASSES-1:0]     fresh_twice;
     logic [NUM_CLASSES-1:0]       granted;
     logic [NUM_CLASSES-1:0]       chain;
     logic [NUM_CLASSES-1:0]       load_head;
@@ -231,8 +233,10 @@
             positive[c] = deficit[c] > 0;
             // a class loading its next write, or waiting only for issue room, keeps the round open
             holding[c] = positive[c] && (setup[c] || (loaded[c] && tlp_first[c] && credit_ready[c] && !issue_room[c]));
+            waiting[c] = data_ready[c] || setup[c];
             share[c] = signed'({3'd0, weight[c] == 8'd0 ? 8'd1 : weight[c]});
             refilled[c] = (positive[c] ? 11'sd0 : deficit[c]) + share[c];
+            fresh[c] = refilled[c] > 11'sd0 && deficit[c] != -DEBT_LIMIT;
         end
 
         // priority: the open write, then the completion, then round robin
@@ -249,34 +253,37 @@
 
         // deficit round robin, searching from the class granted last
         hungry = {data_ready & positive, data_ready & positive};
-        ready_twice = {data_ready, data_ready};
+        fresh_twice = {data_ready & fresh, data_ready & fresh};
         hungry_found = 1'b0;
         hungry_winner = pointer;
-        ready_found = 1'b0;
-        ready_winner = pointer;
+        fresh_found = 1'b0;
+        fresh_winner = pointer;
         for (int i = 0; i < NUM_CLASSES; i++) begin
             if (!hungry_found && hungry[int'(pointer) + i]) begin
                 hungry_found = 1'b1;
                 hungry_winner = INDEX_BITS'(int'(pointer) + i >= NUM_CLASSES ? int'(pointer) + i - NUM_CLASSES : int'(pointer) + i);
             end
-            if (!ready_found && ready_twice[int'(pointer) + i]) begin
-                ready_found = 1'b1;
-                ready_winner = INDEX_BITS'(int'(pointer) + i >= NUM_CLASSES ? int'(pointer) + i - NUM_CLASSES : int'(pointer) + i);
+            if (!fresh_found && fresh_twice[int'(pointer) + i]) begin
+                fresh_found = 1'b1;
+                fresh_winner = INDEX_BITS'(int'(pointer) + i >= NUM_CLASSES ? int'(pointer) + i - NUM_CLASSES : int'(pointer) + i);
             end
         end
 
-        // A new round starts when no ready class has deficit left, and its first grant goes in the same cycle.
-        // While a class with deficit loads its next write the round stays open, but a ready class is still
-        // granted on credit, so the output never waits for the load.
-        refill = round_try && !hungry_found && !(|holding) && ready_found;
-        round_pick = round_try && (hungry_found || ready_found);
+        // A class with deficit left goes first. Otherwise a ready class may borrow against its next share,
+        // but only while that share leaves it deficit and its debt is short of the limit, so no class runs
+        // more than one round ahead. A new
+        // round starts in any cycle in which no ready class has deficit left, none with deficit left is
+        // loading its next write or waiting for issue room, and some class is ready or loading. Weights
+        // below a TLP's beats then add up over cycles without a grant.
+        refill = !hungry_found && !(|holding) && (|waiting);
+        round_pick = round_try && (hungry_found || fresh_found);
         data_pick = continue_pick || round_pick;
         if (continue_pick) begin
             data_class = continue_class;
         end else if (hungry_found) begin
             data_class = hungry_winner;
         end else begin
-            data_class = ready_winner;
+            data_class = fresh_winner;
         end
 
         // One incrementer steps the address of the class granted in the cycle before
