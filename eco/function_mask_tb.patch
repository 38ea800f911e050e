Function mask (FMASK at 0x00C), release 1.1: the testbench change.
make eco-sources applies it with patch -p1 after the RTL change, to the copy of the sources under build/eco/src;
tb/ itself stays as released in 1.0.

--- a/tb/hif_tb_pkg.sv
+++ b/tb/hif_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [12:0] REG_ID = 13'h000;
   localparam logic [12:0] REG_CONFIG = 13'h004;
   localparam logic [12:0] REG_STATUS = 13'h008;
+  localparam logic [12:0] REG_FMASK = 13'h00C;
   localparam logic [12:0] REG_WEIGHT = 13'h010;
   localparam logic [12:0] REG_SENSOR_LIMIT = 13'h040;
   localparam logic [12:0] REG_SENSOR = 13'h044;
@@ -173,6 +174,7 @@
     longint accept_cycle;
     longint last_retire;
     realtime due_time;  // tx_ has taken the last beat of every earlier data write
+    bit undecided;  // a pending send that FMASK caught while due: it may leave or stay pending
     logic [7:0] vector;
 
     function logic [127:0] header();
--- a/tb/hif_tb.sv
+++ b/tb/hif_tb.sv
@@ -159,6 +159,18 @@
   logic [31:0] table_cut_data[TABLE_ENTRIES];
   bit pending_bit[TABLE_ENTRIES];
 
+  bit fmask_on = 1'b0;             // a write that set FMASK has completed, and no clear has started
+  realtime fmask_done_time = 0.0;  // when that write completed
+  longint fmask_done_cycle = 0;
+  longint tx_held_cycle = 0;       // last cycle in which a beat waited for tx_ready
+  realtime last_retire_time = 0.0;
+  int vector_direct[TABLE_ENTRIES];
+  int vector_from_pending[TABLE_ENTRIES];
+  realtime vector_sent_time[TABLE_ENTRIES];
+  int pending_sent[$];             // vectors sent from their pending bits, in order
+  realtime completion_sent_time = 0.0;
+  localparam realtime NOT_DUE = 1.0e18;
+
   longint granted_ph[MAX_CLASSES];
   longint granted_pd[MAX_CLASSES];
   longint used_ph[MAX_CLASSES];
@@ -192,6 +204,9 @@
       table_cut_word[v] = 0;
       table_cut_data[v] = '0;
       pending_bit[v] = 1'b0;
+      vector_direct[v] = 0;
+      vector_from_pending[v] = 0;
+      vector_sent_time[v] = 0.0;
     end
   end
 
@@ -406,6 +421,7 @@
   function automatic void retire(write_item write);
     unretired.delete(write.arrival);
     write.retire_cycle = cycle;
+    last_retire_time = $realtime;
     foreach (release_queue[k]) begin
       if (release_queue[k].arrival > write.arrival) begin
         release_queue[k].last_retire = cycle;
@@ -414,18 +430,39 @@
     end
   endfunction
 
+  // FMASK masks every vector on top of its own bit
+  function automatic bit vector_masked(int vector);
+    return table_mask[vector] || fmask_on;
+  endfunction
+
+  // An interrupt granted before FMASK took effect may wait in the builder while tx_ready is low
+  function automatic longint fmask_settled(longint since);
+    if (fmask_done_cycle > since) since = fmask_done_cycle;
+    if (tx_held_cycle > since) since = tx_held_cycle;
+    return since;
+  endfunction
+
   // A masked interrupt at the head is taken as dropped once its release is
   // certain to have been decided, or at once when a later TLP shows it.
   function automatic void model_tick();
     while (release_queue.size() > 0 && release_queue[0].kind == KIND_INTERRUPT) begin
       tlp_item head = release_queue[0];
       longint since = head.accept_cycle;
-      if (!table_mask[head.vector] || head.either_tc || !earlier_retired(head.arrival)) break;
+      if (!vector_masked(head.vector) || head.either_tc || !earlier_retired(head.arrival)) break;
       if (head.last_retire > since) since = head.last_retire;
       if (release_head_since > since) since = release_head_since;
+      if (!table_mask[head.vector]) since = fmask_settled(since);
       if (cycle - since <= DROP_MARGIN) break;
       drop_interrupt();
     end
+    if (fmask_on && cycle - fmask_settled(0) > DROP_MARGIN) begin
+      for (int k = pending_queue.size() - 1; k >= 0; k--) begin
+        if (pending_queue[k].undecided) begin
+          pending_bit[pending_queue[k].vector] = 1'b1;
+          pending_queue.delete(k);
+        end
+      end
+    end
   endfunction
 
   function automatic string describe_header(logic [127:0] header);
@@ -444,6 +481,8 @@
       tlp_item tlp = pending_queue[k];
       resolve_vector(tlp);
       if (tlp.header() == header) begin
+        if (fmask_on && tlp.due_time >= fmask_done_time)
+          bench::fail($sformatf("interrupt on vector %0d sent from its pending bit after FMASK was set", tlp.vector));
         pending_queue.delete(k);
         return tlp;
       end
@@ -455,6 +494,9 @@
       if (tlp.header() == header) begin
         if (tlp.kind == KIND_INTERRUPT && table_mask[tlp.vector] && !tlp.either_tc)
           bench::fail($sformatf("interrupt on masked vector %0d was sent", tlp.vector));
+        else if (tlp.kind == KIND_INTERRUPT && fmask_on && !tlp.either_tc && tlp.due_time >= fmask_done_time)
+          bench::fail($sformatf("interrupt on vector %0d sent after FMASK was set, though it fell due after that",
+                                tlp.vector));
         pop_release();
         return tlp;
       end
@@ -469,7 +511,7 @@
         pending_queue.push_back(tlp);
         continue;
       end
-      if (tlp.kind == KIND_INTERRUPT && table_mask[tlp.vector]) begin
+      if (tlp.kind == KIND_INTERRUPT && vector_masked(tlp.vector)) begin
         drop_interrupt();
         continue;
       end
@@ -527,6 +569,16 @@
                     used_pd[traffic], granted_pd[traffic]));
     tlp = match_tlp(header);
     race_seen(tlp);
+    if (tlp != null && tlp.kind == KIND_COMPLETION) completion_sent_time = $realtime;
+    if (tlp != null && tlp.kind == KIND_INTERRUPT) begin
+      vector_sent_time[tlp.vector] = $realtime;
+      if (tlp.from_pending) begin
+        vector_from_pending[tlp.vector]++;
+        pending_sent.push_back(int'(tlp.vector));
+      end else begin
+        vector_direct[tlp.vector]++;
+      end
+    end
     out_beat = 0;
     out_tlp = tlp;
     out_open = (tlp != null);
@@ -645,6 +697,7 @@
       end
     end
     if (tx_ready) accept_beat();
+    else tx_held_cycle = cycle;
     out_held = !tx_ready;
     out_snap_sop = tx_sop;
     out_snap_eop = tx_eop;
@@ -692,6 +745,8 @@
       granted_ph[traffic] += fc_ph;
       granted_pd[traffic] += fc_pd;
       return_time[traffic] = $realtime;
+      if (traffic == 0)
+        foreach (pending_queue[k]) if (pending_queue[k].due_time == NOT_DUE) pending_queue[k].due_time = $realtime;
       if (first_fc_ready_cycle < 0) first_fc_transfer = 1'b1;
       fc_busy = 1'b0;
       fc_valid <= 1'b0;
@@ -829,6 +884,7 @@
       release_queue.delete();
       pending_queue.delete();
       unretired.delete();
+      fmask_on = 1'b0;
       for (int v = 0; v < TABLE_ENTRIES; v++) begin
         table_address[v] = '0;
         table_data[v] = '0;
@@ -1066,6 +1122,15 @@
     return addr >= REG_MSIX || (addr >= REG_PBA && addr < REG_PBA + 13'h20);
   endfunction
 
+  function automatic bit is_fmask(logic [12:0] addr);
+    return addr[12:2] == REG_FMASK[12:2];
+  endfunction
+
+  // FMASK lives in the core and takes the table's handshake
+  function automatic bit through_core(logic [12:0] addr);
+    return is_table(addr) || is_fmask(addr);
+  endfunction
+
   // A table write cut by a reset may or may not land, so either value is accepted later.
   function automatic void mark_cut_write();
     int vector;
@@ -1111,18 +1176,13 @@
     return rst_n !== 1'b1 || core_out_cycles < TABLE_INIT_CYCLES;
   endfunction
 
-  // The core can send the pending interrupt before the unmasking write has
-  // finished on APB, so the bench expects it from the start of that write.
-  // A queued interrupt of the vector may still fall due and go to its pending
-  // bit before the write takes effect, so it may leave with either TC.
-  function automatic void unmask_started(logic [12:0] addr, logic [31:0] data);
-    int vector = int'((addr - REG_MSIX) >> 4);
-    tlp_item tlp;
-    if (addr < REG_MSIX || addr[3:2] != 2'd3 || data[0] || !table_mask[vector]) return;
-    foreach (release_queue[k])
-      if (release_queue[k].kind == KIND_INTERRUPT && int'(release_queue[k].vector) == vector) release_queue[k].either_tc = 1'b1;
-    if (!pending_bit[vector]) return;
-    tlp = new();
+  // A pending send falls due once class 0 has the credits for it
+  function automatic bit class_zero_ready();
+    return granted_ph[0] - used_ph[0] >= 1 && granted_pd[0] - used_pd[0] >= 2;
+  endfunction
+
+  function automatic void expect_pending_send(int vector);
+    tlp_item tlp = new();
     pending_bit[vector] = 1'b0;
     tlp.kind = KIND_INTERRUPT;
     tlp.vector = 8'(vector);
@@ -1131,9 +1191,51 @@
     tlp.ro = 1'b0;
     tlp.owner = null;
     tlp.arrival = -1;
+    tlp.undecided = 1'b0;
+    tlp.due_time = class_zero_ready() ? $realtime : NOT_DUE;
     pending_queue.push_back(tlp);
   endfunction
 
+  // The core can send the pending interrupt before the unmasking write has
+  // finished on APB, so the bench expects it from the start of that write.
+  // A queued interrupt of the vector may still fall due and go to its pending
+  // bit before the write takes effect, so it may leave with either TC. While
+  // FMASK is set, the vector waits for the write that clears FMASK.
+  function automatic void unmask_started(logic [12:0] addr, logic [31:0] data);
+    int vector = int'((addr - REG_MSIX) >> 4);
+    if (addr < REG_MSIX || addr[3:2] != 2'd3 || data[0] || !table_mask[vector] || fmask_on) return;
+    foreach (release_queue[k])
+      if (release_queue[k].kind == KIND_INTERRUPT && int'(release_queue[k].vector) == vector) release_queue[k].either_tc = 1'b1;
+    if (pending_bit[vector]) expect_pending_send(vector);
+  endfunction
+
+  // A write that clears FMASK lets interrupts go from its start, as an unmask does. Queued
+  // interrupts may still fall due and drop to their pending bits before it takes effect.
+  function automatic void fmask_clear_started();
+    if (!fmask_on) return;
+    fmask_on = 1'b0;
+    foreach (release_queue[k])
+      if (release_queue[k].kind == KIND_INTERRUPT && !table_mask[release_queue[k].vector]) release_queue[k].either_tc = 1'b1;
+    for (int v = 0; v < TABLE_ENTRIES; v++)
+      if (pending_bit[v] && !table_mask[v]) expect_pending_send(v);
+  endfunction
+
+  // Pending sends already due when a write setting FMASK completes may have been granted before it
+  // took effect, so each one either leaves or stays pending
+  function automatic void fmask_set_done();
+    if (fmask_on) return;
+    fmask_on = 1'b1;
+    fmask_done_time = $realtime;
+    fmask_done_cycle = cycle;
+    foreach (pending_queue[k]) pending_queue[k].undecided = 1'b1;
+  endfunction
+
+  // Takes the value that FMASK reads after a write to it was cut
+  function automatic void fmask_resolve(bit value);
+    if (value) fmask_set_done();
+    else fmask_clear_started();
+  endfunction
+
   function automatic void table_written(logic [12:0] addr, logic [31:0] data);
     int vector = int'((addr - REG_MSIX) >> 4);
     int word = int'(addr[3:2]);
@@ -1204,7 +1306,7 @@
     logic [31:0] read_data = apb_reply_data;
     bit slverr = apb_reply_error;
     bench::check(!slverr || read_data == '0, $sformatf("access to %h ended with PSLVERR and read data %h", addr, read_data));
-    if (is_table(addr)) table_error_rules(addr, slverr, reset_before, since_release);
+    if (through_core(addr)) table_error_rules(addr, slverr, reset_before, since_release);
     else begin
       bench::check(!slverr, $sformatf("register access to %h ended with PSLVERR", addr));
       if (late_setup)
@@ -1213,14 +1315,19 @@
       else
         bench::check(apb_waits == 0, $sformatf("register access to %h took %0d wait states", addr, apb_waits));
     end
+    // FMASK does not wait for the table initialisation
+    if (is_fmask(addr) && !near_core_reset(reset_before, since_release))
+      bench::check(apb_waits <= TABLE_ACCESS_WAITS, $sformatf("FMASK access took %0d wait states", apb_waits));
     case (op)
       APB_WRITE: begin
-        if (!is_table(addr)) register_written(addr, data);
+        if (is_fmask(addr)) begin
+          if (!slverr && !apb_hit_by_core_reset && !reset_before && rst_n === 1'b1 && data[0]) fmask_set_done();
+        end else if (!is_table(addr)) register_written(addr, data);
         else if (!slverr && !apb_hit_by_core_reset && !reset_before && rst_n === 1'b1 && addr >= REG_MSIX)
           table_written(addr, data);
       end
       APB_EXPECT: begin
-        if (slverr && is_table(addr) && near_core_reset(reset_before, since_release)) return;
+        if (slverr && through_core(addr) && near_core_reset(reset_before, since_release)) return;
         bench::check(!slverr, $sformatf("read of %h ended with PSLVERR", addr));
         bench::check((read_data & mask) == (data & mask),
                      $sformatf("read of %h gave %h, expected %h (mask %h)", addr, read_data, data, mask));
@@ -1268,6 +1375,7 @@
         apb_busy_addr = apb_request_addr;
         apb_busy_data = apb_request_data;
         if (write && !reset_before) unmask_started(apb_request_addr, apb_request_data);
+        if (write && !reset_before && is_fmask(apb_request_addr) && !apb_request_data[0]) fmask_clear_started();
         apb_psel <= 1'b1;
         apb_penable <= 1'b0;
         apb_pwrite <= write;
@@ -2833,6 +2941,743 @@
     end
   endtask
 
+  // FUNCTION MASK
+  task automatic write_fmask(input bit value);
+    logic [31:0] noise = draw::word();
+    apb_write(REG_FMASK, {noise[31:1], value});
+  endtask
+
+  task automatic expect_fmask(input bit value);
+    apb_expect(REG_FMASK, {31'd0, value}, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic set_vector_mask(input int vector, input bit value);
+    apb_write(REG_MSIX + 13'(16 * vector + 12), {31'd0, value});
+  endtask
+
+  task automatic expect_pending(input int vector, input bit value);
+    apb_expect(REG_PBA + 13'(4 * (vector / 32)), 32'(value) << (vector % 32), 32'(1) << (vector % 32));
+  endtask
+
+  task automatic expect_pba();
+    for (int k = 0; k < 8; k++) begin
+      logic [31:0] expected = '0;
+      for (int bit_number = 0; bit_number < 32; bit_number++) expected[bit_number] = pending_bit[32 * k + bit_number];
+      apb_expect(REG_PBA + 13'(4 * k), expected, 32'hFFFF_FFFF);
+    end
+  endtask
+
+  // Interrupt TLPs of a vector since the counts were taken
+  task automatic expect_sends(input int vector, input int direct_base, input int pending_base, input int direct,
+                              input int from_pending, input string what);
+    bench::check(vector_direct[vector] - direct_base == direct && vector_from_pending[vector] - pending_base == from_pending,
+                 $sformatf("%s: vector %0d sent %0d interrupts from the queue and %0d from its pending bit, expected %0d and %0d",
+                           what, vector, vector_direct[vector] - direct_base, vector_from_pending[vector] - pending_base,
+                           direct, from_pending));
+  endtask
+
+  task automatic fmask_register();
+    expect_fmask(1'b0);
+    apb_write(REG_FMASK, 32'hFFFF_FFFF);
+    expect_fmask(1'b1);
+    apb_write(REG_FMASK, 32'hFFFF_FFFE);
+    expect_fmask(1'b0);
+    apb_write(REG_FMASK + 13'd2, 32'h1);
+    apb_expect(REG_FMASK + 13'd1, 32'h1, 32'hFFFF_FFFF);
+    write_fmask(1'b0);
+    expect_fmask(1'b0);
+  endtask
+
+  // Interrupts on every vector pend while FMASK is set, and completions go on. The vectors' own
+  // masks and entries are read and written as usual, and clearing FMASK sends each pending vector
+  // whose own mask is clear, lowest first, with the entry as it stands then.
+  task automatic fmask_pending_vectors();
+    int vectors[4] = '{40, 3, 200, 5};
+    int own_masked = 17;
+    int held_class = class_of(2);
+    int order_base;
+    int own_base;
+    int samples_base;
+    longint release_base = release_tlps_total;
+    send_item item;
+    send_item completion;
+    foreach (vectors[k]) program_vector(vectors[k], stimulus::vector_address(), draw::word(), 1'b0);
+    program_vector(own_masked, stimulus::vector_address(), draw::word(), 1'b1);
+    write_fmask(1'b1);
+    order_base = pending_sent.size();
+    foreach (vectors[k]) send(stimulus::interrupt_write(open_tc(k, 1), vectors[k]));
+    send(stimulus::interrupt_write(1, own_masked));
+    drain(2000, "interrupts with FMASK set");
+    wait_cycles(100);
+    bench::check(pending_sent.size() == order_base && release_tlps_total == release_base,
+                 $sformatf("%0d interrupts sent with FMASK set", release_tlps_total - release_base));
+    foreach (vectors[k]) bench::check(pending_bit[vectors[k]], $sformatf("vector %0d not left pending", vectors[k]));
+    expect_pba();
+    foreach (vectors[k]) expect_vector(vectors[k]);
+    expect_vector(own_masked);
+
+    // a completion behind a data write leaves in time, though pending vectors are held by FMASK
+    samples_base = latency_samples;
+    latency_probe = 1'b1;
+    item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
+    completion = stimulus::completion_write(1, 16);
+    completion.addr[5:0] = 6'd2;
+    send(item);
+    send(completion);
+    wait_accepted(writes_accepted + 2, 500, "completion with FMASK set");
+    wait_cycles(100);
+    give_write_credits(item);
+    drain(1000, "completion with FMASK set");
+    latency_probe = 1'b0;
+    bench::check(latency_samples == samples_base + 1, "completion with FMASK set: no release latency measured");
+
+    // entries and own masks change as usual, and nothing is sent
+    program_vector(3, stimulus::vector_address(), draw::word(), 1'b0);
+    expect_vector(3);
+    set_vector_mask(5, 1'b1);
+    expect_vector(5);
+    set_vector_mask(5, 1'b0);
+    expect_vector(5);
+    wait_cycles(200);
+    bench::check(pending_sent.size() == order_base, "pending vector sent while FMASK was set");
+    expect_pba();
+    expect_fmask(1'b1);
+
+    // clearing FMASK sends the pending vectors whose own masks are clear, lowest first
+    write_fmask(1'b0);
+    drain(2000, "pending vectors after FMASK cleared");
+    wait_cycles(200);
+    bench::check(pending_sent.size() == order_base + 4, $sformatf("FMASK cleared: %0d vectors sent from pending bits, expected 4",
+                                                                  pending_sent.size() - order_base));
+    if (pending_sent.size() == order_base + 4)
+      bench::check(pending_sent[order_base] == 3 && pending_sent[order_base + 1] == 5 && pending_sent[order_base + 2] == 40 &&
+                   pending_sent[order_base + 3] == 200,
+                   $sformatf("FMASK cleared: vectors sent in the order %0d %0d %0d %0d, expected 3 5 40 200",
+                             pending_sent[order_base], pending_sent[order_base + 1], pending_sent[order_base + 2],
+                             pending_sent[order_base + 3]));
+    expect_pending(own_masked, 1'b1);
+    expect_pba();
+    own_base = vector_from_pending[own_masked];
+    set_vector_mask(own_masked, 1'b0);
+    drain(1000, "own mask cleared after FMASK");
+    wait_cycles(100);
+    bench::check(vector_from_pending[own_masked] == own_base + 1, "vector masked by its own bit not sent once after both cleared");
+    expect_pba();
+  endtask
+
+  // A released interrupt waiting for credits, and a pending vector waiting for those of class 0,
+  // are withdrawn by FMASK. One granted before FMASK took effect is still sent.
+  task automatic fmask_withdraw();
+    int held_class = class_of(2);
+    int vector = 5;
+    int direct_base = vector_direct[vector];
+    int pending_base = vector_from_pending[vector];
+
+    // released, waiting for credits
+    send(stimulus::interrupt_write(tc_in_class(held_class), vector));
+    wait_accepted(writes_accepted + 1, 500, "interrupt without credits");
+    wait_cycles(100);
+    write_fmask(1'b1);
+    give_exact(held_class, 1, 2);
+    wait_cycles(300);
+    expect_sends(vector, direct_base, pending_base, 0, 0, "credits after FMASK was set");
+    expect_pending(vector, 1'b1);
+    write_fmask(1'b0);
+    drain(1000, "withdrawn interrupt");
+    wait_cycles(100);
+    expect_sends(vector, direct_base, pending_base, 0, 1, "FMASK cleared after a withdrawn interrupt");
+    expect_pending(vector, 1'b0);
+    send(stimulus::completion_write(tc_in_class(held_class), 4));
+    drain(1000, "completion on the held class");
+
+    // pending, waiting for class 0. An interrupt of another vector passes the queue head first, so a
+    // withdrawal that marks the head's vector instead of the slot's shows in the PBA.
+    vector = 40;
+    direct_base = vector_direct[vector];
+    pending_base = vector_from_pending[vector];
+    leave_pending(vector);
+    program_vector(9, stimulus::vector_address(), draw::word(), 1'b0);
+    send(stimulus::interrupt_write(1, 9));
+    drain(1000, "interrupt ahead of the withdrawal");
+    empty_class(0);
+    set_vector_mask(vector, 1'b0);
+    wait_cycles(100);
+    write_fmask(1'b1);
+    hold_returns[0] = 1'b0;
+    wait_cycles(300);
+    expect_sends(vector, direct_base, pending_base, 0, 0, "class 0 credits after FMASK was set");
+    expect_pending(vector, 1'b1);
+    expect_pba();
+    write_fmask(1'b0);
+    drain(1000, "pending vector after FMASK cleared");
+    wait_cycles(100);
+    expect_sends(vector, direct_base, pending_base, 0, 1, "FMASK cleared after a withdrawn pending send");
+    expect_pending(vector, 1'b0);
+
+    // granted behind two completions that tx_ready holds, so it starts after the FMASK write completed
+    vector = 5;
+    direct_base = vector_direct[vector];
+    pending_base = vector_from_pending[vector];
+    ready_mode = READY_LOW;
+    send(stimulus::completion_write(1, 8));
+    send(stimulus::completion_write(1, 8));
+    send(stimulus::interrupt_write(1, vector));
+    wait_accepted(writes_accepted + 3, 500, "interrupt held by tx_ready");
+    wait_cycles(100);
+    bench::check(tx_valid === 1'b1 && tx_sop === 1'b1, "completion not offered on tx_");
+    write_fmask(1'b1);
+    wait_cycles(50);
+    expect_sends(vector, direct_base, pending_base, 0, 0, "interrupt behind completions held by tx_ready");
+    ready_mode = READY_ALWAYS;
+    drain(1000, "interrupt granted before FMASK was set");
+    wait_cycles(100);
+    expect_sends(vector, direct_base, pending_base, 1, 0, "interrupt granted before FMASK was set");
+    bench::check(vector_sent_time[vector] > fmask_done_time, "interrupt held by tx_ready started before FMASK was set");
+    expect_pending(vector, 1'b0);
+    write_fmask(1'b0);
+    wait_cycles(200);
+    expect_sends(vector, direct_base, pending_base, 1, 0, "FMASK cleared after a granted interrupt");
+  endtask
+
+  // Orders of four writes, as permutations numbered 0 to 23
+  localparam int FMASK_SET = 0;
+  localparam int FMASK_CLEAR = 1;
+  localparam int OWN_SET = 2;
+  localparam int OWN_CLEAR = 3;
+
+  function automatic void write_order(input int number, output int steps[4]);
+    int left[$] = '{FMASK_SET, FMASK_CLEAR, OWN_SET, OWN_CLEAR};
+    int place_values[4] = '{6, 2, 1, 1};
+    for (int k = 0; k < 4; k++) begin
+      int pick = number / place_values[k];
+      number = number % place_values[k];
+      steps[k] = left[pick];
+      left.delete(pick);
+    end
+  endfunction
+
+  task automatic order_step(input int vector, input int step, inout bit fmask, inout bit own);
+    case (step)
+      FMASK_SET: write_fmask(1'b1);
+      FMASK_CLEAR: write_fmask(1'b0);
+      OWN_SET: set_vector_mask(vector, 1'b1);
+      default: set_vector_mask(vector, 1'b0);
+    endcase
+    if (step == FMASK_SET || step == FMASK_CLEAR) fmask = (step == FMASK_SET);
+    else own = (step == OWN_SET);
+  endtask
+
+  // FMASK and a vector's own mask set and cleared in every order. After each write an interrupt
+  // for the vector is sent, and it leaves only while both are clear. The pending bit is sent once,
+  // when the second of the two clears.
+  task automatic fmask_mask_orders();
+    int vector = 60;
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    for (int number = 0; number < 24; number++) begin
+      int steps[4];
+      bit fmask = 1'b0;
+      bit own = 1'b0;
+      bit pending = 1'b0;
+      write_order(number, steps);
+      for (int k = 0; k < 5; k++) begin
+        int direct_base = vector_direct[vector];
+        int pending_base = vector_from_pending[vector];
+        int pending_sends = 0;
+        string what = $sformatf("write order %0d%0d%0d%0d step %0d", steps[0], steps[1], steps[2], steps[3], k);
+        if (k < 4) begin
+          order_step(vector, steps[k], fmask, own);
+        end else begin
+          if (fmask) write_fmask(1'b0);
+          if (own) set_vector_mask(vector, 1'b0);
+          fmask = 1'b0;
+          own = 1'b0;
+        end
+        if (pending && !fmask && !own) begin
+          pending = 1'b0;
+          pending_sends = 1;
+        end
+        if (k < 4) send(stimulus::interrupt_write(1, vector));
+        drain(1000, what);
+        wait_cycles(50);
+        if (k < 4 && (fmask || own)) pending = 1'b1;
+        expect_sends(vector, direct_base, pending_base, (k < 4 && !fmask && !own) ? 1 : 0, pending_sends, what);
+        expect_pending(vector, pending);
+        apb_expect(REG_MSIX + 13'(16 * vector + 12), {31'd0, own}, 32'hFFFF_FFFF);
+        expect_fmask(fmask);
+      end
+    end
+  endtask
+
+  // An interrupt waits for the credits of its class while the four writes go by in every order.
+  // It is withdrawn at the first set, and sent once from its pending bit when both are clear.
+  task automatic fmask_in_flight_orders();
+    int vector = 61;
+    int held_class = class_of(2);
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    for (int number = 0; number < 24; number++) begin
+      int steps[4];
+      bit fmask = 1'b0;
+      bit own = 1'b0;
+      bit waiting = 1'b1;
+      bit pending = 1'b0;
+      int pending_sends = 0;
+      int direct_base = vector_direct[vector];
+      int pending_base = vector_from_pending[vector];
+      string what;
+      write_order(number, steps);
+      what = $sformatf("interrupt in flight, write order %0d%0d%0d%0d", steps[0], steps[1], steps[2], steps[3]);
+      send(stimulus::interrupt_write(tc_in_class(held_class), vector));
+      wait_accepted(writes_accepted + 1, 500, what);
+      wait_cycles(50);
+      for (int k = 0; k < 4; k++) begin
+        order_step(vector, steps[k], fmask, own);
+        if (waiting && (fmask || own)) begin
+          waiting = 1'b0;
+          pending = 1'b1;
+        end
+        if (pending && !fmask && !own) begin
+          pending = 1'b0;
+          pending_sends++;
+        end
+        wait_cycles(100);
+        expect_sends(vector, direct_base, pending_base, 0, pending_sends, $sformatf("%s, step %0d", what, k));
+        expect_pending(vector, pending);
+      end
+      give_exact(held_class, 1, 2);
+      wait_cycles(200);
+      if (fmask) write_fmask(1'b0);
+      if (own) set_vector_mask(vector, 1'b0);
+      drain(1000, what);
+      wait_cycles(100);
+      expect_sends(vector, direct_base, pending_base, 0, 1, what);
+      expect_pending(vector, 1'b0);
+      send(stimulus::completion_write(tc_in_class(held_class), 4));
+      drain(1000, "completion on the held class");
+    end
+  endtask
+
+  // Each reset alone with FMASK set, and an FMASK access in the first pclk cycle after it ends
+  task automatic fmask_resets();
+    logic [31:0] data;
+    bit slverr;
+    int vector = 3;
+    int pending_base;
+
+    // core in reset: PSLVERR and read data 0
+    write_fmask(1'b1);
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    wait_cycles(20);
+    apb_read(REG_FMASK, data, slverr);
+    bench::check(slverr && data == '0, $sformatf("FMASK read with the core in reset gave %h, PSLVERR %b", data, slverr));
+    apb_write(REG_FMASK, 32'h1);
+    bench::check(apb_reply_error, "FMASK write with the core in reset ended without PSLVERR");
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b1;
+
+    // FMASK does not wait for the table initialisation
+    wait_cycles(RESET_CROSSING_CYCLES);
+    write_fmask(1'b1);
+    bench::check(!apb_reply_error && core_out_cycles < TABLE_INIT_CYCLES,
+                 $sformatf("FMASK write after a core reset ended %0d cycles after it, PSLVERR %b", core_out_cycles,
+                           apb_reply_error));
+    expect_fmask(1'b1);
+    bench::check(core_out_cycles < TABLE_INIT_CYCLES,
+                 $sformatf("FMASK read after a core reset ended %0d cycles after it", core_out_cycles));
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    write_fmask(1'b0);
+
+    // core reset alone clears FMASK and the pending bits
+    pending_base = vector_from_pending[vector];
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    write_fmask(1'b1);
+    send(stimulus::interrupt_write(1, vector));
+    drain(1000, "interrupt before the core reset");
+    expect_pending(vector, 1'b1);
+    core_reset(RESET_MIN_NS);
+    apb_read(REG_FMASK, data, slverr);
+    bench::check(data == '0, $sformatf("first FMASK read after a core reset gave %h, PSLVERR %b", data, slverr));
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    expect_fmask(1'b0);
+    expect_pba();
+
+    // the first interrupt after it meets the vector's own mask, set by the initialisation
+    send(stimulus::interrupt_write(1, vector));
+    drain(1000, "interrupt after the core reset");
+    bench::check(pending_bit[vector], "interrupt after a core reset not left pending by the vector's own mask");
+    expect_pending(vector, 1'b1);
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    drain(1000, "vector unmasked after the core reset");
+    expect_pending(vector, 1'b0);
+
+    // an FMASK write as the first access after a core reset
+    write_fmask(1'b1);
+    core_reset(RESET_MIN_NS);
+    apb_write(REG_FMASK, 32'h1);
+    slverr = apb_reply_error;
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    expect_fmask(!slverr);
+    write_fmask(1'b0);
+
+    // APB reset alone keeps FMASK, and the first access reads it
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    write_fmask(1'b1);
+    apb_reset(RESET_MIN_NS);
+    expect_fmask(1'b1);
+    send(stimulus::interrupt_write(1, vector));
+    drain(1000, "interrupt after an APB reset with FMASK set");
+    expect_pending(vector, 1'b1);
+    check_registers_default("APB reset with FMASK set");
+
+    // and an FMASK write as the first access after it takes effect
+    apb_reset(RESET_MIN_NS);
+    write_fmask(1'b0);
+    drain(1000, "pending vector after an APB reset");
+    wait_cycles(100);
+    expect_pending(vector, 1'b0);
+    bench::check(vector_from_pending[vector] == pending_base + 2,
+                 $sformatf("vector %0d sent %0d times from its pending bit, expected 2", vector,
+                           vector_from_pending[vector] - pending_base));
+    expect_fmask(1'b0);
+
+    // both resets together clear FMASK
+    write_fmask(1'b1);
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    apb_read(REG_FMASK, data, slverr);
+    bench::check(data == '0, $sformatf("first FMASK read after both resets gave %h", data));
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    expect_fmask(1'b0);
+  endtask
+
+  // An APB reset cuts an FMASK write at points across the access. The next access is a table write
+  // with its own address and data, and the engine then follows what FMASK reads.
+  task automatic fmask_cut_writes();
+    int vector = 70;
+    int cut = 0;
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    for (int trial = 0; trial < 16; trial++) begin
+      bit value = trial[0];
+      logic [31:0] data;
+      logic [31:0] word = draw::word();
+      bit slverr;
+      int direct_base = vector_direct[vector];
+      int pending_base = vector_from_pending[vector];
+      string what = $sformatf("FMASK write of %0d cut %0d cycles in", value, 2 + 7 * (trial / 2));
+      write_fmask(!value);
+      fork
+        write_fmask(value);
+        begin
+          while (!apb_busy) @(posedge clk);
+          repeat (2 + 7 * (trial / 2)) @(posedge clk);
+          apb_reset(RESET_MIN_NS);
+        end
+      join
+      if (apb_aborted) cut++;
+      apb_write(REG_MSIX + 13'(16 * vector + 8), word);
+      apb_read(REG_FMASK, data, slverr);
+      bench::check(!slverr && data[31:1] == '0, $sformatf("%s: FMASK reads %h, PSLVERR %b", what, data, slverr));
+      fmask_resolve(data[0]);
+      expect_vector(vector);
+      send(stimulus::interrupt_write(1, vector));
+      drain(1000, what);
+      wait_cycles(50);
+      expect_sends(vector, direct_base, pending_base, data[0] ? 0 : 1, 0, what);
+      expect_pending(vector, data[0]);
+      write_fmask(1'b0);
+      drain(1000, what);
+      wait_cycles(50);
+      expect_sends(vector, direct_base, pending_base, data[0] ? 0 : 1, data[0] ? 1 : 0, what);
+    end
+    $display("FMASK writes cut by an APB reset: %0d of 16", cut);
+    bench::check(cut > 0, "no FMASK write was cut by the APB reset");
+  endtask
+
+  task automatic test_fmask();
+    int held_class = class_of(2);
+    set_pools(32, 512);
+    ready_mode = READY_ALWAYS;
+    starve_class(held_class);
+    power_up(RESET_MIN_NS);
+    fmask_register();
+    fmask_pending_vectors();
+    fmask_withdraw();
+    fmask_mask_orders();
+    fmask_in_flight_orders();
+    fmask_resets();
+    fmask_cut_writes();
+  endtask
+
+  // FUNCTION MASK SWEEP
+  // An FMASK write, setting or clearing it, meets the release of an interrupt: from the queue as
+  // the data write ahead of it retires, or from its pending bit as class 0 gets credits. The
+  // credits come from 15 core cycles before the start of the APB write to 60 after it, which moves
+  // the release across the cycle in which the write takes effect.
+  localparam int SWEEP_SET_PENDING = 0;
+  localparam int SWEEP_CLEAR_PENDING = 1;
+  localparam int SWEEP_SET_HEAD = 2;
+  localparam int SWEEP_CLEAR_HEAD = 3;
+  localparam int FMASK_SWEEP_FIRST = -15;
+  localparam int FMASK_SWEEP_LAST = 60;
+
+  function automatic string fmask_sweep_name(int mode);
+    case (mode)
+      SWEEP_SET_HEAD: return "FMASK set, interrupt released from the queue";
+      SWEEP_SET_PENDING: return "FMASK set, interrupt sent from its pending bit";
+      SWEEP_CLEAR_HEAD: return "FMASK cleared, interrupt released from the queue";
+      default: return "FMASK cleared, interrupt sent from its pending bit";
+    endcase
+  endfunction
+
+  // Returns 1 when the interrupt left before the write took effect: granted while FMASK was still
+  // clear, or dropped to its pending bit while it was still set
+  task automatic fmask_sweep_trial(input int mode, input int offset, input int vector, output bit early);
+    send_item item;
+    int ph = 1;
+    int pd = 2;
+    int held_class = class_of(2);
+    bit from_queue = (mode == SWEEP_SET_HEAD || mode == SWEEP_CLEAR_HEAD);
+    bit set = (mode == SWEEP_SET_HEAD || mode == SWEEP_SET_PENDING);
+    int trigger_class = from_queue ? held_class : 0;
+    int direct_base = vector_direct[vector];
+    int pending_base = vector_from_pending[vector];
+    int direct;
+    int from_pending;
+    realtime write_start = 0.0;
+    realtime write_end;
+    realtime due;
+    realtime settle = RELEASE_LATENCY_LIMIT * period_ns;
+    string what = $sformatf("%s, offset %0d", fmask_sweep_name(mode), offset);
+
+    // the vector and FMASK before the write, with the next vector's interrupt last through the head
+    case (mode)
+      SWEEP_SET_PENDING: begin
+        leave_pending(vector);
+        send(stimulus::interrupt_write(1, vector + 1));
+        drain(1000, what);
+        set_vector_mask(vector, 1'b0);
+      end
+      SWEEP_CLEAR_HEAD: write_fmask(1'b1);
+      SWEEP_CLEAR_PENDING: begin
+        write_fmask(1'b1);
+        send(stimulus::interrupt_write(1, vector));
+        drain(1000, what);
+        bench::check(pending_bit[vector], $sformatf("%s: vector not left pending", what));
+      end
+      default: ;
+    endcase
+    // class 0 credits for an interrupt that ends on its pending bit
+    if (from_queue) begin
+      give_exact(0, 1, 2);
+      item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
+      send(item);
+      send(stimulus::interrupt_write(1, vector));
+      wait_accepted(writes_accepted + 2, 500, what);
+      stimulus::write_credits(item, ph, pd);
+    end
+    direct_base = vector_direct[vector];
+    pending_base = vector_from_pending[vector];
+    wait_cycles(30);
+
+    fork
+      begin
+        if (offset < 0) wait_cycles(-offset);
+        fork
+          write_fmask(set);
+          begin
+            wait (apb_busy);
+            write_start = $realtime;
+          end
+        join
+        write_end = $realtime;
+      end
+      begin
+        if (offset >= 0) begin
+          while (!apb_busy) @(posedge clk);
+          wait_cycles(offset);
+        end
+        give_exact(trigger_class, ph, pd);
+      end
+    join
+    drain(2000, what);
+    wait_cycles(100);
+    due = from_queue ? last_retire_time : return_time[0];
+    direct = vector_direct[vector] - direct_base;
+    from_pending = vector_from_pending[vector] - pending_base;
+
+    if (set) begin
+      bit sent = (direct + from_pending == 1);
+      logic [31:0] data;
+      bit slverr;
+      bench::check(direct + from_pending <= 1 && (from_queue ? from_pending : direct) == 0,
+                   $sformatf("%s: %0d interrupts from the queue and %0d from the pending bit", what, direct, from_pending));
+      apb_read(REG_PBA + 13'(4 * (vector / 32)), data, slverr);
+      if (sent)
+        bench::check(!slverr && !data[vector % 32], $sformatf("%s: interrupt sent and its pending bit reads 1", what));
+      else
+        bench::check(!slverr && data[vector % 32], $sformatf("%s: interrupt not sent and its pending bit reads 0", what));
+      for (int bit_number = 0; bit_number < 32; bit_number++)
+        if (bit_number != vector % 32)
+          bench::check(data[bit_number] == pending_bit[32 * (vector / 32) + bit_number],
+                       $sformatf("%s: pending bit of vector %0d reads %0d", what, 32 * (vector / 32) + bit_number,
+                                 data[bit_number]));
+      bench::check(!sent || vector_sent_time[vector] < write_end || due < write_end,
+                   $sformatf("%s: interrupt started on tx_ after the FMASK write completed, though due %0.1f ns after it",
+                             what, due - write_end));
+      bench::check(sent || !from_queue || due + settle > write_start,
+                   $sformatf("%s: interrupt due %0.1f ns before the FMASK write started was not sent", what,
+                             write_start - due));
+      early = sent;
+      write_fmask(1'b0);
+      drain(1000, what);
+      wait_cycles(100);
+      expect_sends(vector, direct_base, pending_base, from_queue && sent ? 1 : 0, from_queue && sent ? 0 : 1,
+                   {what, ", after FMASK cleared"});
+    end else begin
+      bench::check(direct + from_pending == 1 && (from_queue || direct == 0),
+                   $sformatf("%s: %0d interrupts from the queue and %0d from the pending bit", what, direct, from_pending));
+      early = (from_pending == 1);
+      if (from_queue) begin
+        bench::check(from_pending == 0 || due < write_end,
+                     $sformatf("%s: sent from the pending bit, though due %0.1f ns after the FMASK write completed", what,
+                               due - write_end));
+        bench::check(direct == 1 || due + settle > write_start,
+                     $sformatf("%s: due %0.1f ns before the FMASK write started, yet not sent from the pending bit", what,
+                               write_start - due));
+      end else begin
+        bench::check(vector_sent_time[vector] > write_start && vector_sent_time[vector] > due,
+                     $sformatf("%s: sent %0.1f ns after the FMASK write started and %0.1f ns after class 0 had credits", what,
+                               vector_sent_time[vector] - write_start, vector_sent_time[vector] - due));
+      end
+    end
+    expect_pending(vector, 1'b0);
+  endtask
+
+  // Two vectors wait on their pending bits for FMASK to clear, while a completion falls due behind
+  // a data write. Released after the clear took effect, the completion leaves behind both vectors,
+  // and released well before the clear started, it is not held back by them. Returns 1 when the
+  // completion left first.
+  task automatic fmask_order_trial(input int offset, input int vector, output bit early);
+    send_item item;
+    int ph;
+    int pd;
+    int held_class = class_of(2);
+    longint release_base = release_tlps_total;
+    int first_base = vector_from_pending[vector];
+    int second_base = vector_from_pending[vector + 1];
+    realtime write_start = 0.0;
+    realtime write_end;
+    realtime due;
+    realtime settle = RELEASE_LATENCY_LIMIT * period_ns;
+    string what = $sformatf("FMASK cleared, completion released behind two pending vectors, offset %0d", offset);
+
+    write_fmask(1'b1);
+    send(stimulus::interrupt_write(1, vector + 1));
+    send(stimulus::interrupt_write(1, vector));
+    drain(1000, what);
+    give_exact(0, 2, 4);
+    item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
+    send(item);
+    send(stimulus::completion_write(1, 8));
+    wait_accepted(writes_accepted + 2, 500, what);
+    stimulus::write_credits(item, ph, pd);
+    first_base = vector_from_pending[vector];
+    second_base = vector_from_pending[vector + 1];
+    wait_cycles(30);
+
+    fork
+      begin
+        if (offset < 0) wait_cycles(-offset);
+        fork
+          write_fmask(1'b0);
+          begin
+            wait (apb_busy);
+            write_start = $realtime;
+          end
+        join
+        write_end = $realtime;
+      end
+      begin
+        if (offset >= 0) begin
+          while (!apb_busy) @(posedge clk);
+          wait_cycles(offset);
+        end
+        give_exact(held_class, ph, pd);
+      end
+    join
+    drain(2000, what);
+    wait_cycles(100);
+    due = last_retire_time;
+
+    bench::check(release_tlps_total == release_base + 1 && vector_from_pending[vector] == first_base + 1 &&
+                 vector_from_pending[vector + 1] == second_base + 1,
+                 $sformatf("%s: %0d completions and %0d and %0d interrupts from the pending bits", what,
+                           release_tlps_total - release_base, vector_from_pending[vector] - first_base,
+                           vector_from_pending[vector + 1] - second_base));
+    bench::check(vector_sent_time[vector] < vector_sent_time[vector + 1],
+                 $sformatf("%s: vector %0d sent ahead of vector %0d", what, vector + 1, vector));
+    early = completion_sent_time < vector_sent_time[vector];
+    bench::check(due < write_end || (completion_sent_time > vector_sent_time[vector] &&
+                                     completion_sent_time > vector_sent_time[vector + 1]),
+                 $sformatf("%s: completion due %0.1f ns after the FMASK write completed left ahead of a pending vector",
+                           what, due - write_end));
+    bench::check(due + settle > write_start || completion_sent_time < write_start,
+                 $sformatf("%s: completion due %0.1f ns before the FMASK write started was held back", what,
+                           write_start - due));
+  endtask
+
+  task automatic test_fmask_sweep();
+    int vector = 90;
+    set_pools(32, 512);
+    ready_mode = READY_ALWAYS;
+    starve_class(class_of(2));
+    starve_class(0);
+    power_up(RESET_MIN_NS);
+    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
+    program_vector(vector + 1, stimulus::vector_address(), draw::word(), 1'b0);
+    for (int mode = SWEEP_SET_PENDING; mode <= SWEEP_CLEAR_HEAD; mode++) begin
+      string outcomes = "";
+      int early_count = 0;
+      int late_count = 0;
+      for (int offset = FMASK_SWEEP_FIRST; offset <= FMASK_SWEEP_LAST; offset++) begin
+        bit early;
+        fmask_sweep_trial(mode, offset, vector, early);
+        outcomes = {outcomes, early ? "e" : "l"};
+        if (early) early_count++;
+        else late_count++;
+      end
+      $display("%s, offsets %0d to %0d: %s", fmask_sweep_name(mode), FMASK_SWEEP_FIRST, FMASK_SWEEP_LAST, outcomes);
+      $display("%s: %0d ahead of the write, %0d after it", fmask_sweep_name(mode), early_count, late_count);
+      if (mode != SWEEP_CLEAR_PENDING)
+        bench::check(early_count > 0 && late_count > 0,
+                     $sformatf("%s: the sweep did not reach both sides of the write", fmask_sweep_name(mode)));
+    end
+
+    begin
+      string outcomes = "";
+      int early_count = 0;
+      int late_count = 0;
+      for (int offset = FMASK_SWEEP_FIRST; offset <= FMASK_SWEEP_LAST; offset++) begin
+        bit early;
+        fmask_order_trial(offset, vector, early);
+        outcomes = {outcomes, early ? "e" : "l"};
+        if (early) early_count++;
+        else late_count++;
+      end
+      $display("FMASK cleared, completion behind two pending vectors, offsets %0d to %0d: %s", FMASK_SWEEP_FIRST,
+               FMASK_SWEEP_LAST, outcomes);
+      bench::check(early_count > 0 && late_count > 0,
+                   "FMASK cleared, completion behind two pending vectors: the sweep did not reach both sides of the write");
+    end
+  endtask
+
   // FULL
   // Window memories are shared out by class number, so a class owns one or two of them.
   localparam int WINDOW_MEMORIES = 8;
@@ -3323,8 +4168,14 @@
     apb_write(REG_SENSOR_LIMIT, SENSOR_LIMIT_DEFAULT);
     for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(WEIGHT_DEFAULT));
 
+    // function mask, bit 0 only
+    apb_expect(REG_FMASK, 32'h0, 32'hFFFF_FFFF);
+    apb_write(REG_FMASK, 32'hFFFF_FFFF);
+    apb_expect(REG_FMASK, 32'h1, 32'hFFFF_FFFF);
+    apb_write(REG_FMASK, 32'hFFFF_FFFE);
+    apb_expect(REG_FMASK, 32'h0, 32'hFFFF_FFFF);
+
     // unmapped addresses
-    expect_unmapped(13'h00C);
     expect_unmapped(13'h030);
     expect_unmapped(13'h050);
     expect_unmapped(13'h7FC);
@@ -3394,6 +4245,8 @@
     apb_write(REG_MSIX + 13'd16 * 77 + 13'd8, 32'h1234_5678);
     apb_read(REG_PBA, data, slverr);
     bench::check(slverr, "PBA read with the core in reset ended without PSLVERR");
+    apb_read(REG_FMASK, data, slverr);
+    bench::check(slverr && data == '0, $sformatf("FMASK read with the core in reset gave %h, PSLVERR %b", data, slverr));
     apb_expect(REG_STATUS, 32'h100, 32'h100);
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     @(posedge clk);
@@ -3648,8 +4501,10 @@
       "credits": watchdog_us = 60.0;
       "order": watchdog_us = 150.0;
       "held": watchdog_us = 200.0;
-      "table_sweep": watchdog_us = 600.0;
-      "msix": watchdog_us = 200.0;
+      "table_sweep": watchdog_us = 800.0;
+      "msix": watchdog_us = 400.0;
+      "fmask": watchdog_us = 250.0;
+      "fmask_sweep": watchdog_us = 350.0;
       "full": watchdog_us = 80.0;
       "reset": watchdog_us = 400.0;
       "apb": watchdog_us = 80.0;
@@ -3688,8 +4543,16 @@
       "credits": test_credits();
       "order": test_order();
       "held": test_held();
-      "table_sweep": test_table_sweep();
-      "msix": test_msix();
+      "table_sweep": begin
+        test_table_sweep();
+        test_fmask_sweep();
+      end
+      "msix": begin
+        test_msix();
+        test_fmask();
+      end
+      "fmask": test_fmask();
+      "fmask_sweep": test_fmask_sweep();
       "full": test_full();
       "reset": test_reset();
       "apb": test_apb();
