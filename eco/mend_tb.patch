--- a/tb/hif_tb.sv
+++ b/tb/hif_tb.sv
@@ -2414,6 +2414,209 @@
     drain(10000, "starved class");
   endtask
 
+  // Every class gets only the credits that the test hands out
+  task automatic power_up_starved();
+    for (int c = 0; c < num_classes; c++) starve_class(c);
+    power_up(RESET_MIN_NS);
+  endtask
+
+  // CLASS WEIGHTS
+  // Every write is staged before any class has credits, and each class then gets the credits of its
+  // whole backlog in one return, with tx_ready high. Output beats are counted per class until the first
+  // class runs dry, and each count is judged against the class's share of all counted beats by weight.
+  // A backlog larger than the buffer is sent with its longest writes last, and the credits follow once
+  // the input stalls. The rest of those writes then enter as the buffer drains.
+  task automatic backlog_shares(input string what, input int weights[MAX_CLASSES], input int writes[MAX_CLASSES],
+                                input int bytes[MAX_CLASSES]);
+    send_item items[$];
+    int ph[MAX_CLASSES];
+    int pd[MAX_CLASSES];
+    int write_beats[MAX_CLASSES];
+    longint base[MAX_CLASSES];
+    longint beats[MAX_CLASSES];
+    int total_weight = 0;
+    longint total_beats = 0;
+    int longest = 0;
+    int backlog_beats = 0;
+    int beats_by_class = 0;
+    bit stalled;
+    bit dry = 1'b0;
+    string text = "";
+
+    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(weights[c]));
+    wait_cycles(pclk_span(16));
+
+    for (int c = 0; c < num_classes; c++) begin
+      ph[c] = 0;
+      pd[c] = 0;
+      write_beats[c] = (bytes[c] + BEAT_BYTES - 1) / BEAT_BYTES;
+      if (writes[c] > 0 && bytes[c] > longest) longest = bytes[c];
+      backlog_beats += writes[c] * write_beats[c];
+      for (int k = 0; k < writes[c]; k++) begin
+        logic [63:0] addr = stimulus::region_address(REGION_DATA);
+        send_item item;
+        int item_ph;
+        int item_pd;
+        addr[11:0] = 12'(bytes[c] * draw::range(0, 4096 / bytes[c] - 1));
+        item = stimulus::data_write(tc_in_class(c), addr, bytes[c]);
+        stimulus::write_credits(item, item_ph, item_pd);
+        ph[c] += item_ph;
+        pd[c] += item_pd;
+        items.push_back(item);
+      end
+    end
+
+    // classes in random order
+    for (int k = items.size() - 1; k > 0; k--) begin
+      int other = draw::range(0, k);
+      send_item moved = items[k];
+      items[k] = items[other];
+      items[other] = moved;
+    end
+    foreach (items[k]) if (items[k].len < longest) send(items[k]);
+    foreach (items[k]) if (items[k].len == longest) send(items[k]);
+    if (backlog_beats <= BUFFER_BEATS) begin
+      wait_accepted(writes_accepted + items.size(), 20 * items.size(), what);
+    end else begin
+      wait_stall(50, 20 * BUFFER_BEATS, stalled);
+      bench::check(stalled, $sformatf("%s: input took a backlog of %0d beats without a stall", what, backlog_beats));
+    end
+    wait_cycles(20);
+
+    for (int c = 0; c < num_classes; c++) begin
+      base[c] = class_beats[c];
+      if (writes[c] > 0) give_exact(c, ph[c], pd[c]);
+    end
+    while (!dry) begin
+      @(posedge clk);
+      for (int c = 0; c < num_classes; c++) if (writes[c] > 0 && data_queue[c].size() == 0) dry = 1'b1;
+    end
+
+    for (int c = 0; c < num_classes; c++) begin
+      if (writes[c] == 0) continue;
+      beats[c] = class_beats[c] - base[c];
+      total_beats += beats[c];
+      total_weight += (weights[c] == 0) ? 1 : weights[c];
+      beats_by_class += write_beats[c];
+    end
+    // Each class starts the count with its weight as deficit, since the first write of every class
+    // refilled all staged classes. A class starts a write only while its deficit, or its deficit plus
+    // its next weight, is above zero, and the later TLPs of the write follow without a check. So after
+    // R refills it has sent R to R + 2 weights plus one write. Against its share of all beats that
+    // allows two weights plus the longer of its own write and one write of every class scaled by w / W
+    // (w its weight, W the total weight). The clamp at the debt limit forgives the part of a write
+    // that runs past it, which the tolerance leaves out.
+    for (int c = 0; c < num_classes; c++) begin
+      int weight = (weights[c] == 0) ? 1 : weights[c];
+      real expected = real'(total_beats) * weight / total_weight;
+      real others = real'(beats_by_class) * weight / total_weight;
+      real tolerance = 2.0 * weight + ((others > write_beats[c]) ? others : real'(write_beats[c]));
+      if (writes[c] == 0) continue;
+      text = {text, $sformatf(" %0d:%0d/%0.1f", c, beats[c], expected)};
+      bench::check(real'(beats[c]) >= expected - tolerance && real'(beats[c]) <= expected + tolerance,
+                   $sformatf("%s: class %0d at weight %0d sent %0d of %0d beats, its share is %0.1f", what, c,
+                             weights[c], beats[c], total_beats, expected));
+    end
+    $display("%s: beats sent and share by class%s", what, text);
+    drain(5000, what);
+  endtask
+
+  task automatic class_weights();
+    int weights[MAX_CLASSES];
+    int writes[MAX_CLASSES];
+    int bytes[MAX_CLASSES];
+    power_up_starved();
+
+    // weights 4, 8, 16 and 32, one TLP per write
+    for (int c = 0; c < MAX_CLASSES; c++) begin
+      weights[c] = (c < 4) ? 4 << c : WEIGHT_DEFAULT;
+      writes[c] = (c < 4) ? 28 : 0;
+      bytes[c] = 256;
+    end
+    backlog_shares("weights 4, 8, 16 and 32", weights, writes, bytes);
+
+    // weights 1 and 255
+    for (int c = 0; c < MAX_CLASSES; c++) begin
+      weights[c] = (c == 0) ? 1 : (c == 1) ? 255 : WEIGHT_DEFAULT;
+      writes[c] = (c < 2) ? 50 : 0;
+      bytes[c] = 256;
+    end
+    backlog_shares("weights 1 and 255", weights, writes, bytes);
+
+    // every weight 1, then every weight 0 (taken as 1), with two TLPs per write
+    for (int weight = 1; weight >= 0; weight--) begin
+      for (int c = 0; c < MAX_CLASSES; c++) begin
+        weights[c] = weight;
+        writes[c] = 7;
+        bytes[c] = 512;
+      end
+      backlog_shares($sformatf("every weight %0d", weight), weights, writes, bytes);
+    end
+
+    // weight 192 in 4 KB writes against weight 32 in one TLP each
+    // The light class holds each round open while it loads its next write, and in such a gap the heavy
+    // class borrows a whole write, until its debt reaches the limit. There it must wait for the next
+    // round, although a weight above the limit still covers the debt. Its weight and the limit are
+    // multiples of its 64-beat writes, so the clamp forgives none of its beats. The light class runs
+    // dry after eight rounds.
+    for (int c = 0; c < MAX_CLASSES; c++) begin
+      weights[c] = (c == 0) ? 192 : (c == 1) ? 32 : WEIGHT_DEFAULT;
+      writes[c] = (c == 0) ? 40 : (c == 1) ? 64 : 0;
+      bytes[c] = (c == 0) ? 4096 : 256;
+    end
+    backlog_shares("weight 192 in 4 KB writes and 32", weights, writes, bytes);
+
+    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(WEIGHT_DEFAULT));
+  endtask
+
+  // HEADER-BOUND POOL
+  // The last class has one header credit and data credits to spare for a data write and a completion of
+  // its own, so only one of them may leave. The completion waits behind a write of another class held
+  // on tx_, and the rise of tx_ready is swept one cycle at a time across the data grant, so that in one
+  // trial the completion is requested in the cycle after the data grant.
+  task automatic header_bound_pool();
+    int traffic = class_of(7);
+    int other = class_of(0);
+    int data_first = 0;
+    int completion_first = 0;
+    power_up_starved();
+    for (int offset = -3; offset <= 5; offset++) begin
+      logic [63:0] addr = stimulus::region_address(REGION_DATA);
+      send_item blocker = stimulus::aligned_write(tc_in_class(other), 1, 1'b0);
+      longint base = class_tlps[traffic];
+      longint release_base = release_tlps_total;
+      addr[11:0] = 12'(TLP_BOUNDARY * draw::range(0, 15));
+      ready_mode = READY_LOW;
+      give_write_credits(blocker);
+      give_exact(traffic, 0, 40);  // both TLPs and a maximal one, as grants in consecutive cycles need
+      send(blocker);
+      send(stimulus::completion_write(7, 4));
+      send(stimulus::data_write(7, addr, TLP_BOUNDARY));
+      wait_accepted(writes_accepted + 3, 500, "header-bound pool");
+      wait_cycles(40);
+
+      if (offset < 0) begin
+        ready_mode = READY_ALWAYS;
+        wait_cycles(-offset);
+        give_credits(traffic, 1, 0);
+      end else begin
+        give_credits(traffic, 1, 0);
+        wait_cycles(offset);
+        ready_mode = READY_ALWAYS;
+      end
+      wait_cycles(100);
+      bench::check(class_tlps[traffic] == base + 1,
+                   $sformatf("header-bound pool, tx_ready %0d cycles after the credit: class %0d sent %0d TLPs on one header credit",
+                             offset, traffic, class_tlps[traffic] - base));
+      if (release_tlps_total > release_base) completion_first++;
+      else data_first++;
+      give_credits(traffic, 1, 0);
+      drain(1000, "header-bound pool");
+    end
+    $display("header-bound pool: completion first in %0d trials, data write first in %0d", completion_first, data_first);
+    bench::check(completion_first > 0 && data_first > 0, "header-bound pool: every trial left in the same order");
+  endtask
+
   task automatic small_pool(input int traffic);
     longint base;
     int vector;
@@ -2634,6 +2837,44 @@
     stream_max_beats = 5;
   endtask
 
+  // OLDEST WRITE OF A CLASS
+  // The last class sends a few one-TLP writes, then a completion of another class, then a write of two
+  // TLPs with credits for its first TLP only. Once the writes ahead of it retire, the completion must
+  // leave within the release latency while the later write is still open. Each trial puts one more
+  // write ahead, so the oldest write sits at a new place in the class's queue of issued writes.
+  task automatic completion_before_open_write();
+    int traffic = class_of(7);
+    int other = class_of(0);
+    power_up_starved();
+    latency_probe = 1'b1;
+    for (int ahead = 1; ahead <= 4; ahead++) begin
+      logic [63:0] addr = stimulus::region_address(REGION_DATA);
+      longint release_base = release_tlps_total;
+      ready_mode = READY_LOW;
+      for (int k = 0; k < ahead; k++) begin
+        send_item item = stimulus::aligned_write(7, 1, 1'b0);
+        give_write_credits(item);
+        send(item);
+      end
+      give_credits(other, 1, 2);
+      send(stimulus::completion_write(tc_in_class(other), 4));
+      addr[11:0] = 12'(2 * TLP_BOUNDARY * draw::range(0, 7));
+      give_credits(traffic, 1, data_credits(addr, TLP_BOUNDARY));
+      send(stimulus::data_write(7, addr, 2 * TLP_BOUNDARY));
+      wait_accepted(writes_accepted + ahead + 2, 500, "completion before an open write");
+      wait_cycles(40);
+
+      ready_mode = READY_ALWAYS;
+      wait_cycles(100);
+      bench::check(release_tlps_total == release_base + 1,
+                   $sformatf("completion behind %0d writes of class %0d still waits for the open write after it", ahead,
+                             traffic));
+      give_credits(traffic, 1, data_credits(addr, TLP_BOUNDARY));
+      drain(1000, "completion before an open write");
+    end
+    latency_probe = 1'b0;
+  endtask
+
   // HELD CLASS
   // One class without credits gets a share of the input until the buffer is full, while the
   // other classes stream with credits to spare. With writes of 128 bytes or more the input must
@@ -5168,6 +5409,55 @@
     apb_expect(addr, 32'h0, 32'hFFFF_FFFF);
   endtask
 
+  // STATUS AFTER A WRITE OF ZEROS
+  localparam int STATUS_SHOW_PCLKS = 8;
+
+  // The input is idle, so the engine takes the write from its skid, which is the event, in the cycle
+  // after the port does
+  task automatic status_event(input int status_bit, output realtime event_time);
+    if (status_bit == 0) item_with_seq(seq_next + 16'd100);
+    else send(stimulus::make_item(KIND_RESERVED, stimulus::region_address(REGION_DATA), 3, 3'd4, 1'b0));
+    wait_accepted(writes_accepted + 1, 1000, "status event");
+    event_time = $realtime + period_ns;
+  endtask
+
+  // A clear of one bit, then a write of 0 after 0 to 5 idle pclk cycles. The write of 0 clears nothing,
+  // so an event after the clear has taken effect sets the bit again within 8 pclk cycles.
+  task automatic status_zero_writes();
+    logic [31:0] data;
+    bit slverr;
+    int waits;
+    realtime event_time;
+    for (int status_bit = 0; status_bit < 2; status_bit++) begin
+      logic [31:0] flag = 32'(1 << status_bit);
+      for (int gap = 0; gap <= 5; gap++) begin
+        status_event(status_bit, event_time);
+        wait_cycles(pclk_span(10));
+        apb_expect(REG_STATUS, flag, 32'h3);
+
+        // The clear and the write of 0, gap idle cycles apart. Each is driven from the falling edge, so
+        // that the write of 0 does not change pwdata at the edge where the clear is still sampled.
+        @(negedge pclk);
+        direct_write(REG_STATUS, flag, gap == 0, waits);
+        repeat (gap) @(posedge pclk);
+        @(negedge pclk);
+        direct_write(REG_STATUS, 32'h0, 1'b0, waits);
+        repeat (12) @(posedge pclk);
+        apb_expect(REG_STATUS, 32'h0, 32'h3);
+
+        // the setup cycle of the read starts 8 pclk cycles after the new event
+        status_event(status_bit, event_time);
+        #(event_time + STATUS_SHOW_PCLKS * PCLK_PERIOD_NS - $realtime);
+        apb_read(REG_STATUS, data, slverr);
+        bench::check(data[1:0] == flag[1:0],
+                     $sformatf("STATUS reads %h %0d pclk cycles after an event on bit %0d, with a write of 0 %0d idle pclk cycles after its clear",
+                               data[1:0], STATUS_SHOW_PCLKS, status_bit, gap));
+        apb_write(REG_STATUS, flag);
+        repeat (12) @(posedge pclk);
+      end
+    end
+  endtask
+
   task automatic test_apb();
     logic [31:0] data;
     bit slverr;
@@ -5238,6 +5528,9 @@
       apb_expect(REG_STATUS, 32'h0, 32'h103);
     end
 
+    // a write of 0 behind a clear
+    status_zero_writes();
+
     // status bits live in the core and survive an APB reset alone, from the first access after it
     item_with_seq(16'd20000);
     drain(1000, "status event before presetn");
@@ -5735,8 +6028,15 @@
           test_random();
         end
       end
-      "credits": test_credits();
-      "order": test_order();
+      "credits": begin
+        test_credits();
+        class_weights();
+        header_bound_pool();
+      end
+      "order": begin
+        test_order();
+        completion_before_open_write();
+      end
       "held": test_held();
       "table_sweep": begin
         test_table_sweep();
