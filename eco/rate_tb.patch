--- a/tb/hif_tb.sv
+++ b/tb/hif_tb.sv
@@ -1952,6 +1952,7 @@
   localparam int STREAM_UNALIGNED_KB = 1;
   localparam int STREAM_MIXED = 2;
   localparam int STREAM_HELD = 3;
+  localparam int STREAM_SIZE_ALIGNED = 4;
 
   bit stream_on = 1'b0;
   int stream_mode = STREAM_ALIGNED;
@@ -1974,6 +1975,8 @@
   int stream_held_phase = 0;
   int stream_held_beats = 0;         // beats of a held write, 0 for 2 to 5
   int stream_other_beats = 0;        // beats of the others' writes, 0 for 2 to 5
+  bit stream_held_aligned = 1'b0;    // held writes at 64-byte aligned addresses only
+  int stream_sizes[$] = {256};       // sizes in bytes for size-aligned writes, drawn evenly
   send_item held_items[$];
 
   // A held write of 2 to 5 beats is 128 to 320 bytes, at an aligned or unaligned address
@@ -1982,7 +1985,7 @@
     int beats = (stream_held_beats > 0) ? stream_held_beats : draw::range(2, 5);
     int shortest = (64 * (beats - 1) + 1 > 128) ? 64 * (beats - 1) + 1 : 128;
     logic [63:0] addr;
-    if (beats == 1 || draw::chance(50)) return stimulus::aligned_write(traffic, beats, draw::chance(25));
+    if (beats == 1 || stream_held_aligned || draw::chance(50)) return stimulus::aligned_write(traffic, beats, draw::chance(25));
     addr = stimulus::region_address(REGION_DATA);
     addr[11:0] = 12'(draw::word());
     if (addr[5:0] == 6'd0) addr[2] = 1'b1;
@@ -2023,6 +2026,12 @@
     end
     if (stream_mode == STREAM_ALIGNED || stream_mode == STREAM_HELD)
       return stimulus::aligned_write(traffic, draw::range(stream_min_beats, stream_max_beats), draw::chance(stream_cross_percent));
+    if (stream_mode == STREAM_SIZE_ALIGNED) begin
+      int len = stream_sizes[draw::range(0, stream_sizes.size() - 1)];
+      addr = stimulus::region_address(REGION_DATA);
+      addr[11:0] = 12'(len * draw::range(0, 4096 / len - 1));
+      return stimulus::data_write(traffic, addr, len);
+    end
     if (stream_mode == STREAM_UNALIGNED_KB) begin
       addr = stimulus::region_address(REGION_DATA);
       addr[11:0] = 12'(draw::range(0, 2047));
@@ -2160,23 +2169,31 @@
   // The controller accepts freely and returns credits within a few cycles. Unequal
   // class weights and the 256-byte and 4 KB cuts make the read order differ from
   // the arrival order.
-  task automatic test_workload();
-    real in_rate;
-    real out_rate;
-    real rate;
-    longint reordered_start;
-    longint tlps_start;
-    longint crossings_start;
+  task automatic power_up_free();
     set_pools(64, 1024);
     return_delay_min = 2;
     return_delay_max = 8;
     power_up(RESET_MIN_NS);
+  endtask
+
+  task automatic workload_traffic();
     for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(4 << (c % 4)) + 32'(2 * (c / 4)));
     stream_mode = STREAM_ALIGNED;
     stream_classes = every_class();
     stream_min_beats = 2;
     stream_max_beats = 5;
     stream_cross_percent = 25;
+  endtask
+
+  task automatic test_workload();
+    real in_rate;
+    real out_rate;
+    real rate;
+    longint reordered_start;
+    longint tlps_start;
+    longint crossings_start;
+    power_up_free();
+    workload_traffic();
     stream_on = 1'b1;
     reordered_start = reordered_tlps;
     tlps_start = data_tlps_total;
@@ -2197,6 +2214,50 @@
     bench::check(page_crossings > crossings_start, "no write crossed 4 KB");
   endtask
 
+  // WORKLOAD AFTER A PAUSE
+  // tx_ready is held low while the input runs, so the buffer holds hundreds of beats of classes
+  // that stream. Once tx_ready is high the input and output must both go back to one beat per cycle.
+  // The window opens a few cycles after the pause, because tx_ready is registered in the controller
+  // model and its first cycles would count as idle output.
+  localparam int PAUSE_CYCLES = 400;
+  localparam int PAUSE_SETTLE = 16;
+
+  task automatic paused_rate(input string what, input string figure);
+    real in_rate;
+    real out_rate;
+    real rate;
+    longint staged;
+    ready_mode = READY_LOW;
+    stream_on = 1'b1;
+    wait_cycles(PAUSE_CYCLES);
+    staged = in_beats_total - out_beats_total;
+    ready_mode = READY_ALWAYS;
+    measure_steady(PAUSE_SETTLE, 8000, in_rate, out_rate);
+    stream_on = 1'b0;
+    drain(5000, what);
+    rate = (in_rate < out_rate) ? in_rate : out_rate;
+    $display("%s: %0d beats staged in the pause, then %0.4f beats in and %0.4f beats out per cycle over %0.0f cycles",
+             what, staged, in_rate, out_rate, (steady_end_ns - steady_start_ns) / period_ns);
+    $display("FIGURE %s %0.4f", figure, rate);
+    bench::check(rate >= SUSTAINED_BEATS_PER_CYCLE,
+                 $sformatf("%s: %0.4f beats per cycle after a %0d-cycle pause of tx_ready, below %0.1f", what, rate,
+                           PAUSE_CYCLES, SUSTAINED_BEATS_PER_CYCLE));
+  endtask
+
+  task automatic pause_recovery();
+    // one class of 512-byte writes at default weights
+    power_up_free();
+    stream_mode = STREAM_SIZE_ALIGNED;
+    stream_sizes = {512};
+    stream_classes = class_mask(0);
+    paused_rate("one class after a pause", "pause_one_class_beats_per_cycle");
+
+    // the workload
+    power_up_free();
+    workload_traffic();
+    paused_rate("workload after a pause", "pause_workload_beats_per_cycle");
+  endtask
+
   // RELEASE LATENCY
   task automatic test_latency();
     int trials = 24;
@@ -2677,6 +2738,100 @@
     give_credits(traffic, 30, 510);
   endtask
 
+  // OUTPUT RATE AT SMALL WEIGHTS
+  // Weights decide the order between classes and not the rate. With credits to spare and tx_ready
+  // high, a beat must leave in every cycle while some class has a staged write.
+  localparam int BURST_IDLE_LIMIT = 2;
+
+  // Two 4 KB writes of one class, with a 256-byte write of another between them, are staged with
+  // tx_ready low. Their beats are counted from the first that leaves to the last.
+  task automatic small_weight_burst(input int weight, output int total, output int span);
+    int first_class = class_of(0);
+    int second_class = class_of(1);
+    int waited = 0;
+    longint in_base = in_beats_total;
+    longint out_base;
+    longint first_cycle = -1;
+    total = 0;
+
+    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(weight));
+    wait_cycles(pclk_span(16));
+
+    ready_mode = READY_LOW;
+    for (int k = 0; k < 3; k++) begin
+      int traffic = (k == 1) ? second_class : first_class;
+      int len = (k == 1) ? TLP_BOUNDARY : 4096;
+      logic [63:0] addr = stimulus::region_address(REGION_DATA);
+      addr[11:0] = 12'(len * draw::range(0, 4096 / len - 1));
+      send(stimulus::data_write(tc_in_class(traffic), addr, len));
+      total += len / BEAT_BYTES;
+    end
+    while (in_beats_total - in_base < total && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    bench::check(in_beats_total - in_base == total,
+                 $sformatf("burst at every weight %0d: input took %0d of %0d beats with tx_ready low", weight,
+                           in_beats_total - in_base, total));
+    wait_cycles(20);
+
+    // The count is read at the falling edge, where every monitor of the cycle has run.
+    out_base = out_beats_total;
+    waited = 0;
+    ready_mode = READY_ALWAYS;
+    while (out_beats_total - out_base < total && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+      if (first_cycle < 0 && out_beats_total > out_base) first_cycle = cycle;
+    end
+    span = (first_cycle < 0) ? waited : int'(cycle - first_cycle + 1);
+    bench::check(out_beats_total - out_base == total,
+                 $sformatf("burst at every weight %0d: %0d of %0d beats left in %0d cycles", weight,
+                           out_beats_total - out_base, total, waited));
+    drain(2000, "burst at small weights");
+    $display("burst at every weight %0d: %0d beats of 4 KB, 256-byte and 4 KB writes left in %0d cycles from the first",
+             weight, total, span);
+  endtask
+
+  // Size-aligned writes of random classes, half of them 4 KB and half 256 bytes, without a gap
+  task automatic small_weight_mix(input int weight, input string figure);
+    real in_rate;
+    real out_rate;
+    real rate;
+    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(weight));
+    wait_cycles(pclk_span(16));
+    stream_mode = STREAM_SIZE_ALIGNED;
+    stream_sizes = {4096, TLP_BOUNDARY};
+    stream_classes = every_class();
+    stream_on = 1'b1;
+    measure_steady(2000, 8000, in_rate, out_rate);
+    stream_on = 1'b0;
+    drain(5000, "4 KB and 256-byte writes");
+    rate = (in_rate < out_rate) ? in_rate : out_rate;
+    $display("4 KB and 256-byte writes at every weight %0d: %0.4f beats in and %0.4f beats out per cycle", weight,
+             in_rate, out_rate);
+    $display("FIGURE %s %0.4f", figure, rate);
+    bench::check(rate >= SUSTAINED_BEATS_PER_CYCLE,
+                 $sformatf("4 KB and 256-byte writes at every weight %0d: %0.4f beats per cycle, below %0.1f", weight,
+                           rate, SUSTAINED_BEATS_PER_CYCLE));
+  endtask
+
+  task automatic small_weight_rates();
+    int total;
+    int span;
+    power_up_free();
+
+    small_weight_burst(1, total, span);
+    $display("FIGURE weight_one_burst_idle_cycles %0d", span - total);
+    bench::check(span - total <= BURST_IDLE_LIMIT,
+                 $sformatf("burst at every weight 1: %0d beats took %0d cycles, more than %0d idle", total, span,
+                           BURST_IDLE_LIMIT));
+
+    small_weight_mix(1, "weight_one_mix_beats_per_cycle");
+    small_weight_mix(4, "weight_four_mix_beats_per_cycle");
+    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(WEIGHT_DEFAULT));
+  endtask
+
   // ORDER
   task automatic test_order();
     longint base;
@@ -2882,38 +3037,51 @@
   // a full-rate input brings them, less the reserve. One-beat writes are below the throughput
   // target, so those trials are reported and not judged. Held and other writes come in random
   // order, or in a fixed pattern of one held write in every few writes.
+  // Each fixed pattern also runs with every held write 64-byte aligned and of full length (192 bytes
+  // for 3 beats), since the mix of aligned and unaligned writes can miss a pattern that lines up
+  // with the reader's banks. Whether 3-beat held writes among 4-beat writes line up depends on the
+  // drawn classes and 4 KB cuts, so that pattern runs three times.
   typedef struct {
     int percent;
     int period;
     int held_beats;
     int other_beats;
+    bit aligned;
   } held_mix_t;
 
-  localparam int HELD_TRIALS = 14;
+  localparam int HELD_TRIALS = 22;
 
   function automatic held_mix_t held_mix(int trial);
     case (trial)
-      0: return '{20, 0, 0, 0};
-      1: return '{25, 0, 0, 0};
-      2: return '{30, 0, 0, 0};
-      3: return '{35, 0, 0, 0};
-      4: return '{0, 2, 2, 2};
-      5: return '{0, 3, 2, 2};
-      6: return '{0, 4, 2, 5};
-      7: return '{0, 3, 3, 2};
-      8: return '{0, 4, 3, 4};
-      9: return '{0, 2, 3, 5};
-      10: return '{40, 0, 1, 0};
-      11: return '{60, 0, 1, 0};
-      12: return '{0, 2, 1, 2};
-      default: return '{0, 3, 1, 3};
+      0: return '{20, 0, 0, 0, 0};
+      1: return '{25, 0, 0, 0, 0};
+      2: return '{30, 0, 0, 0, 0};
+      3: return '{35, 0, 0, 0, 0};
+      4: return '{0, 2, 2, 2, 0};
+      5: return '{0, 3, 2, 2, 0};
+      6: return '{0, 4, 2, 5, 0};
+      7: return '{0, 3, 3, 2, 0};
+      8: return '{0, 4, 3, 4, 0};
+      9: return '{0, 2, 3, 5, 0};
+      10: return '{40, 0, 1, 0, 0};
+      11: return '{60, 0, 1, 0, 0};
+      12: return '{0, 2, 1, 2, 0};
+      13: return '{0, 3, 1, 3, 0};
+      14: return '{0, 2, 2, 2, 1};
+      15: return '{0, 3, 2, 2, 1};
+      16: return '{0, 4, 2, 5, 1};
+      17: return '{0, 3, 3, 2, 1};
+      18: return '{0, 4, 3, 4, 1};
+      19: return '{0, 4, 3, 4, 1};
+      20: return '{0, 4, 3, 4, 1};
+      default: return '{0, 2, 3, 5, 1};
     endcase
   endfunction
 
-  // index 0 for writes of 128 bytes or more, 1 for one-beat writes
-  real held_worst_in[2] = '{2.0, 2.0};
-  real held_worst_out[2] = '{2.0, 2.0};
-  real held_worst_offered[2] = '{0.0, 0.0};
+  // index 0 for writes of 128 bytes or more, 1 for one-beat writes, 2 for aligned held writes
+  real held_worst_in[3] = '{2.0, 2.0, 2.0};
+  real held_worst_out[3] = '{2.0, 2.0, 2.0};
+  real held_worst_offered[3] = '{0.0, 0.0, 0.0};
   string held_failures[$];
 
   function automatic string held_share(int window);
@@ -2926,8 +3094,9 @@
   function automatic string held_name(held_mix_t mix);
     string beats = (mix.held_beats == 1) ? "1-beat" : (mix.held_beats > 0) ? $sformatf("%0d-beat", mix.held_beats) : "2-5 beat";
     string others = (mix.other_beats > 0) ? $sformatf("%0d-beat", mix.other_beats) : "2-5 beat";
+    string placed = mix.aligned ? " aligned" : "";
     if (mix.period == 0) return $sformatf("%s held writes at random, %0d %% of writes", beats, mix.percent);
-    return $sformatf("%s held write in every %0d, others %s", beats, mix.period, others);
+    return $sformatf("%s%s held write in every %0d, others %s", beats, placed, mix.period, others);
   endfunction
 
   function automatic void held_judge(bit ok, string message);
@@ -2937,6 +3106,7 @@
   task automatic held_trial(input int trial, input held_mix_t mix);
     bit stalled;
     bit judged = (mix.held_beats != 1);
+    int group = !judged ? 1 : mix.aligned ? 2 : 0;
     longint cycles = 0;
     longint offered_cycles = 0;
     longint taken = 0;
@@ -2953,6 +3123,7 @@
     stream_held_phase = 0;
     stream_held_beats = mix.held_beats;
     stream_other_beats = mix.other_beats;
+    stream_held_aligned = mix.aligned;
     held_start();
     stream_mode = STREAM_HELD;
     stream_on = 1'b1;
@@ -2994,10 +3165,10 @@
     if (judged)
       held_judge(real'(others_out) >= offered * real'(cycles) - real'(ROUND_TRIP_ROOM),
                  $sformatf("%s: others sent %0.4f beats per cycle with room, offered %0.4f", name, out_rate, offered));
-    if (in_rate < held_worst_in[!judged]) held_worst_in[!judged] = in_rate;
-    if (out_rate - offered < held_worst_out[!judged] - held_worst_offered[!judged]) begin
-      held_worst_out[!judged] = out_rate;
-      held_worst_offered[!judged] = offered;
+    if (in_rate < held_worst_in[group]) held_worst_in[group] = in_rate;
+    if (out_rate - offered < held_worst_out[group] - held_worst_offered[group]) begin
+      held_worst_out[group] = out_rate;
+      held_worst_offered[group] = offered;
     end
 
     foreach (held_items[k]) give_write_credits(held_items[k]);
@@ -3022,6 +3193,9 @@
     $display("FIGURE held_class_one_beat_input_beats_per_cycle %0.4f", held_worst_in[1]);
     $display("FIGURE held_class_one_beat_output_beats_per_cycle %0.4f", held_worst_out[1]);
     $display("FIGURE held_class_one_beat_offered_beats_per_cycle %0.4f", held_worst_offered[1]);
+    $display("FIGURE held_class_aligned_input_beats_per_cycle %0.4f", held_worst_in[2]);
+    $display("FIGURE held_class_aligned_output_beats_per_cycle %0.4f", held_worst_out[2]);
+    $display("FIGURE held_class_aligned_offered_beats_per_cycle %0.4f", held_worst_offered[2]);
     foreach (held_failures[k]) $display("held: %s", held_failures[k]);
     bench::check(held_failures.size() == 0,
                  $sformatf("held class: %0d checks of 128 to 320 byte trials failed, listed above", held_failures.size()));
@@ -5985,7 +6159,7 @@
       "workload": watchdog_us = 60.0;
       "latency": watchdog_us = 60.0;
       "random": watchdog_us = 120.0 * seed_count;
-      "credits": watchdog_us = 60.0;
+      "credits": watchdog_us = 100.0;
       "order": watchdog_us = 150.0;
       "held": watchdog_us = 200.0;
       "table_sweep": watchdog_us = 800.0;
@@ -6016,7 +6190,10 @@
     draw::seed(longint'(seed_value) * 1000 + longint'(test_name.len()) * 17 + longint'(test_name[0]));
     $display("test %s seed %0d period %0.3f ns, %0d classes", test_name, seed_value, period_ns, num_classes);
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        test_workload();
+        pause_recovery();
+      end
       "latency": test_latency();
       "random": begin
         for (int k = 0; k < seed_count; k++) begin
@@ -6032,6 +6209,7 @@
         test_credits();
         class_weights();
         header_bound_pool();
+        small_weight_rates();
       end
       "order": begin
         test_order();
