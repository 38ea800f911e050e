Sensor alarm output enable (SENSOR_CTRL[1]), release 1.2: the testbench change.
make alarm-sources applies it with patch -p1 after release 1.1's patches and the RTL change, to the copy of
the sources under build/alarm/src; tb/ itself stays as released in 1.0.

--- a/tb/hif_tb_pkg.sv
+++ b/tb/hif_tb_pkg.sv
@@ -39,7 +39,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4D48_4946;
   localparam logic [31:0] SENSOR_LIMIT_DEFAULT = 32'h00C0_03C0;
-  localparam logic [31:0] SENSOR_CTRL_DEFAULT = 32'h0000_0001;
+  localparam logic [31:0] SENSOR_CTRL_DEFAULT = 32'h0000_0003;  // enable and alarm_enable
+  localparam logic [31:0] SENSOR_CTRL_BITS = 32'h0000_0003;
 
   // Address regions keep data, completion and vector targets apart, so a
   // TLP on the transmit port can be told from the others by its address.
--- a/tb/hif_tb.sv
+++ b/tb/hif_tb.sv
@@ -1128,6 +1128,146 @@
     end
   end
 
+  // SENSOR ALARM EDGE MODEL
+  // ALARM, SENSOR_CTRL and the port are stepped at every pclk edge from the APB bus of the cycle that the
+  // edge ends. The port is compared just after every edge and again just before the next, so a port that
+  // moves between edges fails as well as a late one.
+  localparam logic [10:0] ALARM_WORD = REG_ALARM[12:2];
+  localparam logic [10:0] SENSOR_CTRL_WORD = REG_SENSOR_CTRL[12:2];
+  localparam logic [10:0] SENSOR_LIMIT_WORD = REG_SENSOR_LIMIT[12:2];
+  localparam int PORT_HISTORY = 64;
+
+  longint alarm_edges = 0;  // pclk edges so far
+  longint alarm_write_edge = 0;  // access edge of the last register write
+  longint alarm_rise_edge = 0;  // pclk edges before presetn last rose
+  logic port_after[PORT_HISTORY];
+
+  bit model_known = 1'b0;  // set by the first edge inside an APB reset
+  bit model_codes_known = 1'b0;
+  logic [1:0] model_alarm = 2'b00;
+  logic model_alarm_enable = 1'b1;
+  logic model_enable = 1'b1;
+  logic model_sample_taken = 1'b0;
+  logic [9:0] model_temp = '0;
+  logic [7:0] model_droop = '0;
+  logic [9:0] model_temp_limit = SENSOR_LIMIT_DEFAULT[9:0];
+  logic [7:0] model_droop_limit = SENSOR_LIMIT_DEFAULT[23:16];
+  logic model_port = 1'b0;
+  int model_release_edges = 0;
+  int model_quiet_edges = 0;
+
+  // The bus is sampled mid-cycle, where every driver holds it
+  bit bus_access = 1'b0;
+  bit bus_write = 1'b0;
+  logic [10:0] bus_word = '0;
+  logic [31:0] bus_wdata = '0;
+  logic [31:0] bus_rdata = '0;
+
+  always @(negedge pclk) begin
+    bus_access = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
+    bus_write = apb_pwrite === 1'b1;
+    bus_word = apb_paddr[12:2];
+    bus_wdata = apb_pwdata;
+    bus_rdata = apb_prdata;
+  end
+
+  realtime presetn_change_time = -1.0;
+
+  always @(presetn) presetn_change_time = $realtime;
+
+  always @(posedge presetn) alarm_rise_edge = alarm_edges;
+
+  logic [31:0] alarm_read_saved = '0;
+  logic [31:0] control_read_saved = '0;
+  bit read_saved_known = 1'b0;
+
+  always @(posedge pclk) begin : alarm_model
+    bit preset_edge;
+    bit judged;
+    logic [1:0] over;
+    logic [1:0] cleared;
+    logic written_enable;
+    logic sampling;
+    logic [31:0] alarm_read;
+    logic [31:0] control_read;
+    bit read_known;
+
+    alarm_edges++;
+    if (presetn === 1'b1) model_release_edges++;
+    else model_release_edges = 0;
+    // The APB side leaves reset two edges after presetn rises, or at once in scan mode
+    preset_edge = presetn !== 1'b1 || (test_mode !== 1'b1 && model_release_edges <= APB_RELEASE_EDGES);
+
+    // A presetn edge within 0.2 ns of a pclk edge may be taken one edge later, so the port is not
+    // judged there. A late rise moves the first event by one edge as well.
+    if ($realtime - presetn_change_time < 0.2) model_quiet_edges = (presetn === 1'b1) ? 5 : 1;
+    judged = model_quiet_edges == 0;
+    if (model_quiet_edges > 0) model_quiet_edges--;
+
+    // READS
+    alarm_read = alarm_read_saved;
+    control_read = control_read_saved;
+    read_known = read_saved_known;
+    alarm_read_saved = {30'd0, model_alarm};
+    control_read_saved = {30'd0, model_alarm_enable, model_enable};
+    read_saved_known = model_known;
+    if (checks_on && judged && read_known && !preset_edge && bus_access && !bus_write) begin
+      if (bus_word == ALARM_WORD)
+        bench::check(bus_rdata === alarm_read,
+                     $sformatf("ALARM read %h at pclk edge %0d, the edge model has %h", bus_rdata, alarm_edges, alarm_read));
+      if (bus_word == SENSOR_CTRL_WORD)
+        bench::check(bus_rdata === control_read, $sformatf("SENSOR_CTRL read %h at pclk edge %0d, the edge model has %h",
+                                                           bus_rdata, alarm_edges, control_read));
+    end
+
+    // EVENTS FROM THE CODES REGISTERED AT THE LAST EDGE
+    over[0] = model_sample_taken && model_codes_known && model_temp >= model_temp_limit;
+    over[1] = model_sample_taken && model_codes_known && model_droop >= model_droop_limit;
+    sampling = model_enable;
+    if (model_known && sampling === 1'b1) begin
+      model_temp = hif_sensor_stim::temp_value;
+      model_droop = hif_sensor_stim::droop_value;
+      model_codes_known = 1'b1;
+    end
+
+    // REGISTERS
+    if (preset_edge) begin
+      model_alarm = 2'b00;
+      model_alarm_enable = 1'b1;
+      model_enable = 1'b1;
+      model_sample_taken = 1'b0;
+      model_temp_limit = SENSOR_LIMIT_DEFAULT[9:0];
+      model_droop_limit = SENSOR_LIMIT_DEFAULT[23:16];
+      model_port = 1'b0;
+      model_known = 1'b1;
+    end else begin
+      cleared = (bus_access && bus_write && bus_word == ALARM_WORD) ? bus_wdata[1:0] : 2'b00;
+      written_enable = (bus_access && bus_write && bus_word == SENSOR_CTRL_WORD) ? bus_wdata[1] : model_alarm_enable;
+      model_alarm = (model_alarm & ~cleared) | over;
+      model_port = (model_alarm != 2'b00) && written_enable;
+      model_alarm_enable = written_enable;
+      if (bus_access && bus_write && bus_word == SENSOR_CTRL_WORD) model_enable = bus_wdata[0];
+      if (bus_access && bus_write && bus_word == SENSOR_LIMIT_WORD) begin
+        model_temp_limit = bus_wdata[9:0];
+        model_droop_limit = bus_wdata[23:16];
+      end
+      model_sample_taken = sampling;
+      if (bus_access && bus_write) alarm_write_edge = alarm_edges;
+    end
+
+    // PORT
+    #1.0;
+    port_after[alarm_edges % PORT_HISTORY] = sensor_alarm;
+    if (checks_on && judged && model_known)
+      bench::check(sensor_alarm === model_port,
+                   $sformatf("sensor_alarm %b after pclk edge %0d, the edge model has %b (ALARM %b, alarm_enable %b)",
+                             sensor_alarm, alarm_edges, model_port, model_alarm, model_alarm_enable));
+    #7.5;
+    if (checks_on && judged && model_known)
+      bench::check(sensor_alarm === model_port, $sformatf("sensor_alarm %b before pclk edge %0d, the edge model has %b",
+                                                          sensor_alarm, alarm_edges + 1, model_port));
+  end
+
   // APB MASTER
   logic [7:0] weight_shadow[MAX_CLASSES];
   logic [31:0] sensor_limit_shadow = SENSOR_LIMIT_DEFAULT;
@@ -1301,7 +1441,7 @@
     logic [12:0] word = {addr[12:2], 2'b00};
     if (word >= REG_WEIGHT && word < REG_WEIGHT + 13'(4 * num_classes)) weight_shadow[int'((word - REG_WEIGHT) >> 2)] = data[7:0];
     if (word == REG_SENSOR_LIMIT) sensor_limit_shadow = data & 32'h00FF_03FF;
-    if (word == REG_SENSOR_CTRL) sensor_ctrl_shadow = data & 32'h1;
+    if (word == REG_SENSOR_CTRL) sensor_ctrl_shadow = data & SENSOR_CTRL_BITS;
     if (word == REG_STATUS) begin
       if (data[0]) model_seq_error = 1'b0;
       if (data[1]) model_kind_error = 1'b0;
@@ -1498,6 +1638,134 @@
     apb_call(APB_EXPECT, addr, expected, mask);
   endtask
 
+  // A register write driven here rather than by the APB master, for the transfers that the master
+  // cannot place: a setup cycle inside an APB reset, or two writes with no idle cycle between them.
+  // The setup cycle starts at once, so it is called at a pclk edge or with presetn low. With
+  // keep_select the select stays high for a following transfer.
+  task automatic direct_write(input logic [12:0] addr, input logic [31:0] data, input bit keep_select,
+                              output int waits);
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= addr;
+    apb_pwdata <= data;
+    @(posedge pclk);
+    apb_penable <= 1'b1;
+    waits = 0;
+    forever begin
+      @(posedge pclk);
+      if (apb_pready === 1'b1) break;
+      waits++;
+      if (waits > APB_TIMEOUT) begin
+        bench::fail($sformatf("direct write to %h got no pready in %0d cycles", addr, APB_TIMEOUT));
+        break;
+      end
+    end
+    bench::check(apb_pslverr === 1'b0, $sformatf("direct write to %h ended with PSLVERR", addr));
+    if (!keep_select) apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+    register_written(addr, data);
+  endtask
+
+  // SENSOR ALARM CASES
+  localparam logic [9:0] TEMP_LOW = 10'd100;
+  localparam logic [9:0] TEMP_HIGH = 10'd1000;
+  localparam logic [7:0] DROOP_LOW = 8'd10;
+  localparam logic [7:0] DROOP_HIGH = 8'd200;
+
+  // Edges count from the access edge A, or from the reset edge that the caller names
+  function automatic void expect_port(input string what, input longint base, input int offset, input logic value,
+                                      input string reference = "");
+    logic seen = port_after[(base + offset) % PORT_HISTORY];
+    string place = (reference != "") ? $sformatf("%0d %s", offset, reference)
+                                     : $sformatf("A%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+    bench::check(seen === value, $sformatf("%s: sensor_alarm %b after edge %s, expected %b", what, seen, place, value));
+  endfunction
+
+  function automatic void expect_port_span(input string what, input longint base, input int first, input int last,
+                                           input logic value, input string reference = "");
+    for (int offset = first; offset <= last; offset++) expect_port(what, base, offset, value, reference);
+  endfunction
+
+  // Waits for a negedge after the given pclk edge, when the port after that edge has been recorded
+  task automatic settle_to(input longint edge_number);
+    do @(negedge pclk);
+    while (alarm_edges < edge_number);
+  endtask
+
+  // ALARM and SENSOR_CTRL are brought to the given values, with the droop code low and the temperature
+  // code high or low. With the code high and sampling on, ALARM[0] sets again at every edge.
+  task automatic alarm_state(input logic [1:0] control, input logic [1:0] alarm, input bit temp_high);
+    set_temp(TEMP_LOW);
+    set_droop(DROOP_LOW);
+    repeat (3) @(posedge pclk);
+    apb_write(REG_SENSOR_CTRL, 32'h1);
+    apb_write(REG_ALARM, 32'h3);
+    if (alarm[0]) set_temp(TEMP_HIGH);
+    if (alarm[1]) set_droop(DROOP_HIGH);
+    repeat (3) @(posedge pclk);
+    set_temp(TEMP_LOW);
+    set_droop(DROOP_LOW);
+    repeat (3) @(posedge pclk);
+    apb_write(REG_SENSOR_CTRL, 32'(control));
+    if (temp_high) begin
+      set_temp(TEMP_HIGH);
+      repeat (3) @(posedge pclk);
+    end
+    apb_expect(REG_SENSOR_CTRL, 32'(control), 32'hFFFF_FFFF);
+    apb_expect(REG_ALARM, 32'(alarm | ((temp_high && control[0]) ? 2'b01 : 2'b00)), 32'hFFFF_FFFF);
+  endtask
+
+  // A register write through the master whose access edge A is the third pclk edge from the next
+  // negedge. The temperature code goes high so that its first event lands at A + event_offset, or
+  // stays as it is for an offset below -1.
+  task automatic write_with_event(input logic [12:0] addr, input logic [31:0] data, input int event_offset,
+                                  output longint access_edge);
+    longint planned;
+    @(negedge pclk);
+    planned = alarm_edges + 3;
+    fork
+      apb_write(addr, data);
+      if (event_offset >= -1) begin
+        while (alarm_edges < planned + event_offset - 2) @(negedge pclk);
+        hif_sensor_stim::temp_value = TEMP_HIGH;
+      end
+    join
+    @(negedge pclk);
+    access_edge = alarm_write_edge;
+    bench::check(access_edge == planned, $sformatf("write to %h took effect at pclk edge %0d, planned for %0d", addr,
+                                                   access_edge, planned));
+  endtask
+
+  // Two register writes back to back, the second setup cycle starting at the first access edge, so that
+  // the access edges are two pclk cycles apart. The event offset counts from the first access edge.
+  task automatic write_pair(input logic [12:0] first_addr, input logic [31:0] first_data,
+                            input logic [12:0] second_addr, input logic [31:0] second_data, input int event_offset,
+                            output longint first_edge, output longint second_edge);
+    int first_waits;
+    int second_waits;
+    longint planned;
+    @(negedge pclk);
+    planned = alarm_edges + 3;
+    fork
+      begin
+        @(posedge pclk);
+        direct_write(first_addr, first_data, 1'b1, first_waits);
+        direct_write(second_addr, second_data, 1'b0, second_waits);
+      end
+      if (event_offset >= -1) begin
+        while (alarm_edges < planned + event_offset - 2) @(negedge pclk);
+        hif_sensor_stim::temp_value = TEMP_HIGH;
+      end
+    join
+    @(negedge pclk);
+    first_edge = planned;
+    second_edge = alarm_write_edge;
+    bench::check(first_waits == 0 && second_waits == 0 && second_edge == planned + 2,
+                 $sformatf("back-to-back writes took %0d and %0d wait states, access edges %0d and %0d", first_waits,
+                           second_waits, planned, second_edge));
+  endtask
+
   task automatic expect_vector(input int vector);
     for (int word = 0; word < 4; word++) apb_call(APB_EXPECT_TABLE, REG_MSIX + 13'(16 * vector + 4 * word), '0, '0);
   endtask
@@ -3093,22 +3361,23 @@
   // M11: setting and clearing FMASK with nothing pending sends nothing, and sets no pending bit
   task automatic fmask_case_m11();
     int vectors[3] = '{26, 27, 100};
-    longint release_base;
-    longint pending_base;
+    longint tlps_base;
     int direct_base = vector_direct[vectors[0]];
     int vector_pending_base = vector_from_pending[vectors[0]];
     foreach (vectors[k]) program_vector(vectors[k], stimulus::vector_address(), draw::word(), 1'b0);
     drain(1000, "M11");
     expect_pba_clear();
-    release_base = release_tlps_total;
-    pending_base = pending_tlps_total;
+
+    // Count every TLP that starts on tx_, before the scoreboard matches it. The release and pending
+    // counts leave out a TLP that the scoreboard refused, so they cannot show one here.
+    bench::check(scoreboard_empty(), "M11: the scoreboard still expects TLPs before FMASK is set");
+    tlps_base = out_tlps_total;
     write_fmask(1'b1);
     expect_pba_clear();
     write_fmask(1'b0);
     wait_cycles(300);
-    bench::check(release_tlps_total == release_base && pending_tlps_total == pending_base,
-                 $sformatf("M11: FMASK set and cleared alone sent %0d TLPs", release_tlps_total + pending_tlps_total -
-                                                                            release_base - pending_base));
+    bench::check(out_tlps_total == tlps_base,
+                 $sformatf("M11: FMASK set and cleared alone sent %0d TLPs, expected none", out_tlps_total - tlps_base));
     expect_pba_clear();
     send(stimulus::interrupt_write(1, vectors[0]));
     drain(1000, "M11");
@@ -3298,37 +3567,72 @@
     expect_pending(vector, 1'b0);
   endtask
 
-  // G4: an FMASK write at each pclk cycle after rst_n rises either ends with PSLVERR and leaves FMASK
-  // clear, or takes effect. One cut by the core reset's assertion leaves FMASK clear either way.
+  // G4: an FMASK write whose setup falls on one of the first pclk edges after rst_n rises ends with
+  // PSLVERR and leaves FMASK clear while STATUS[8] still reads 1, and takes effect after that. Each
+  // outcome must be seen at two edges or more. One cut by the core reset's assertion leaves FMASK clear
+  // either way.
+  localparam int G4_SETUP_EDGES = 6;
+  localparam int G4_PHASES = 5;
+
   task automatic fmask_reset_edges();
-    int refused = 0;
-    int taken = 0;
+    bit [G4_SETUP_EDGES:1] refused_edges = '0;
+    bit [G4_SETUP_EDGES:1] taken_edges = '0;
     int cut_okay = 0;
-    for (int offset = 0; offset < 6; offset++) begin
-      logic [31:0] data;
-      bit slverr;
-      bit write_error;
-      write_fmask(1'b1);
-      @(posedge clk);
-      #(0.3 * period_ns);
-      rst_n = 1'b0;
-      #(RESET_MIN_NS);
-      rst_n = 1'b1;
-      repeat (offset) @(posedge pclk);
-      apb_write(REG_FMASK, 32'h1);
-      write_error = apb_reply_error;
-      wait_cycles(RESET_CROSSING_CYCLES);
-      apb_read(REG_FMASK, data, slverr);
-      bench::check(!slverr && data == {31'd0, !write_error},
-                   $sformatf("G4: FMASK write %0d pclk cycles after rst_n rose ended with PSLVERR %b, then read %h",
-                             offset, write_error, data));
-      if (write_error) refused++;
-      else taken++;
-      wait_ready(TABLE_INIT_CYCLES + 200);
-      write_fmask(1'b0);
+
+    // rst_n rises 1 to 9 ns after a pclk edge. STATUS[8] comes through two pclk flops, so it reads 1 at
+    // the first two pclk edges after the rise in every phase, and at the third too when the core leaves
+    // reset (two clk edges after the rise) only after the first pclk edge, as at 9 ns.
+    for (int phase_step = 0; phase_step < G4_PHASES; phase_step++) begin
+      real phase = 1.0 + 2.0 * phase_step;
+      string outcomes = "";
+      for (int setup_edge = 1; setup_edge <= G4_SETUP_EDGES; setup_edge++) begin
+        logic [31:0] data;
+        bit slverr;
+        bit write_error;
+        write_fmask(1'b1);
+        @(posedge clk);
+        #(0.3 * period_ns);
+        rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        @(posedge pclk);
+
+        // The APB master drives the setup at the pclk edge after it takes a request, so a request
+        // at the Nth falling edge from here has its setup on the Nth rising edge after rst_n rises.
+        // For the first edge the master takes the request while rst_n is still low.
+        fork
+          begin
+            repeat (setup_edge) @(negedge pclk);
+            apb_write(REG_FMASK, 32'h1);
+            write_error = apb_reply_error;
+          end
+          begin
+            @(posedge pclk);
+            #(phase);
+            rst_n = 1'b1;
+          end
+        join
+
+        wait_cycles(RESET_CROSSING_CYCLES);
+        apb_read(REG_FMASK, data, slverr);
+        bench::check(!slverr && data == {31'd0, !write_error},
+                     $sformatf("G4: FMASK write at pclk edge %0d after rst_n rose %0.1f ns after an edge: PSLVERR %b, then read %h",
+                               setup_edge, phase, write_error, data));
+        bench::check(write_error || setup_edge > 2,
+                     $sformatf("G4: FMASK write at pclk edge %0d after rst_n rose %0.1f ns after an edge: no PSLVERR",
+                               setup_edge, phase));
+        if (write_error) refused_edges[setup_edge] = 1'b1;
+        else taken_edges[setup_edge] = 1'b1;
+        outcomes = {outcomes, write_error ? "E" : "T"};
+        wait_ready(TABLE_INIT_CYCLES + 200);
+        write_fmask(1'b0);
+      end
+      $display("G4: rst_n rising %0.1f ns after a pclk edge, FMASK writes at edges 1 to %0d: %s (E PSLVERR, T taken)",
+               phase, G4_SETUP_EDGES, outcomes);
     end
-    $display("G4: FMASK writes after rst_n rose: %0d ended with PSLVERR, %0d took effect", refused, taken);
-    bench::check(refused > 0 && taken > 0, "G4: the FMASK writes after rst_n rose did not meet both outcomes");
+    $display("G4: setup edges with PSLVERR %b, taken %b (edge 1 rightmost)", refused_edges, taken_edges);
+    bench::check($countones(refused_edges) >= 2 && $countones(taken_edges) >= 2,
+                 $sformatf("G4: PSLVERR seen at %0d setup edges and the write taken at %0d, expected two or more each",
+                           $countones(refused_edges), $countones(taken_edges)));
 
     for (int offset = 0; offset < int'(64.0 / period_ns); offset += 4) begin
       bit write_error;
@@ -4334,13 +4638,27 @@
     drain(1500, what);
   endtask
 
+  // The caller holds the temperature code above its threshold from before power_up, and nothing
+  // touches SENSOR_CTRL, so the port rises with the first event only if the APB reset has set
+  // alarm_enable. A run from unknown or random state sees it here.
+  task automatic alarm_after_power_up(input string what);
+    longint rise_edge = alarm_rise_edge;
+    settle_to(rise_edge + 12);
+    expect_port_span({what, " from the first APB reset"}, rise_edge, 1, 3, 1'b0, "after presetn rose");
+    expect_port_span({what, " from the first APB reset"}, rise_edge, 4, 12, 1'b1, "after presetn rose");
+    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
+    set_temp(10'd300);
+    repeat (3) @(posedge pclk);
+    apb_write(REG_ALARM, 32'h3);
+  endtask
+
   task automatic check_registers_default(input string what);
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     apb_expect(REG_CONFIG, 32'(num_classes), 32'h0000_000F);
     for (int c = 0; c < MAX_CLASSES; c++)
       apb_expect(REG_WEIGHT + 13'(4 * c), (c < num_classes) ? 32'(WEIGHT_DEFAULT) : 32'h0, 32'hFF);
     apb_expect(REG_SENSOR_LIMIT, SENSOR_LIMIT_DEFAULT, 32'h00FF_03FF);
-    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'h1);
+    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
     apb_expect(REG_ALARM, 32'h0, 32'h3);
     apb_expect(REG_STATUS, status_expected(), 32'h3);
     bench::check(sensor_alarm === 1'b0, {what, ": sensor_alarm high after presetn"});
@@ -4416,6 +4734,7 @@
     bit slverr;
     int access_cycles;
     int sweep_end;
+    set_temp(TEMP_HIGH);
     set_pools(32, 512);
     return_delay_min = 8;
     return_delay_max = 40;
@@ -4424,6 +4743,7 @@
     wait_cycles(2);
     bench::check(first_fc_transfer, "credits not taken in the first fc_ready cycle after power-up");
     bench::check(first_ready_transfer, "write not taken in the first pkt_ready cycle after power-up");
+    alarm_after_power_up("power-up");
     check_registers_default("power-up");
     small_traffic("power-up");
 
@@ -4673,6 +4993,175 @@
     small_traffic("scan-mode reset");
   endtask
 
+  // Each reset alone with the alarm output off. The APB reset turns it on again, including when it
+  // cuts a SENSOR_CTRL write, and the core reset leaves it off. Edges after an APB reset count from 1,
+  // the first that finds presetn high. Its first alarm event lands at edge 4.
+  task automatic alarm_apb_reset(input string what);
+    longint rise_edge;
+    apb_reset(RESET_MIN_NS);
+    rise_edge = alarm_edges;
+    settle_to(rise_edge + 6);
+    expect_port_span(what, rise_edge, 1, 3, 1'b0, "after presetn rose");
+    expect_port_span(what, rise_edge, 4, 6, 1'b1, "after presetn rose");
+    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+  endtask
+
+  // A SENSOR_CTRL write whose setup cycle ends at the given edge after presetn rises, the temperature
+  // code high. Setups ending at edges 1 to 3 are taken up at edge 3 and take effect at edge 4.
+  task automatic alarm_first_write(input int setup_end, input logic [31:0] value, output longint rise_edge,
+                                   output longint access_edge);
+    int waits;
+    fork
+      begin
+        @(posedge pclk);
+        #2.5;
+        presetn = 1'b0;
+        #(RESET_MIN_NS);
+        presetn = 1'b1;
+      end
+      begin
+        wait (presetn === 1'b0);
+        wait (presetn === 1'b1);
+        rise_edge = alarm_edges;
+        repeat (setup_end - 1) @(posedge pclk);
+        direct_write(REG_SENSOR_CTRL, value, 1'b0, waits);
+      end
+    join
+    access_edge = rise_edge + setup_end + 1 + waits;
+    bench::check(access_edge == rise_edge + ((setup_end <= APB_LATE_SETUP_CYCLES) ? 4 : setup_end + 1),
+                 $sformatf("SENSOR_CTRL write set up to edge %0d after presetn took effect at edge %0d", setup_end,
+                           access_edge - rise_edge));
+    settle_to(rise_edge + 8);
+  endtask
+
+  task automatic alarm_resets();
+    longint rise_edge;
+    longint access_edge;
+    string what;
+
+    // APB reset with the output off
+    alarm_state(2'b01, 2'b01, 1'b1);
+    alarm_apb_reset("APB reset with the output off");
+
+    // first SENSOR_CTRL write after the APB reset, against the first event at edge 4
+    for (int setup_end = 1; setup_end <= 4; setup_end++) begin
+      what = $sformatf("SENSOR_CTRL 1 set up to edge %0d after presetn", setup_end);
+      alarm_state(2'b11, 2'b00, 1'b1);
+      alarm_first_write(setup_end, 32'h1, rise_edge, access_edge);
+      expect_port_span(what, rise_edge, 1, 3, 1'b0, "after presetn rose");
+      expect_port(what, rise_edge, 4, setup_end == 4, "after presetn rose");
+      expect_port_span(what, rise_edge, 5, 8, 1'b0, "after presetn rose");
+      apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+    end
+    alarm_state(2'b01, 2'b00, 1'b1);
+    alarm_first_write(1, 32'h3, rise_edge, access_edge);
+    expect_port_span("SENSOR_CTRL 3 in the first cycle after presetn", rise_edge, 1, 3, 1'b0, "after presetn rose");
+    expect_port_span("SENSOR_CTRL 3 in the first cycle after presetn", rise_edge, 4, 8, 1'b1, "after presetn rose");
+    alarm_state(2'b11, 2'b00, 1'b1);
+    alarm_first_write(1, 32'h0, rise_edge, access_edge);
+    expect_port_span("SENSOR_CTRL 0 in the first cycle after presetn", rise_edge, 1, 8, 1'b0, "after presetn rose");
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+    apb_expect(REG_SENSOR_CTRL, 32'h0, 32'hFFFF_FFFF);
+
+    // APB reset falling at points across a SENSOR_CTRL write, the last just after its access edge.
+    // The reset holds from the second edge after presetn falls in every case.
+    for (int point = 0; point < 6; point++) begin
+      real fall_ns[6] = '{3.0, 10.3, 13.0, 19.0, 19.9, 20.6};
+      longint fall_edge;
+      what = $sformatf("presetn %0.1f ns into a SENSOR_CTRL write", fall_ns[point]);
+      alarm_state(2'b01, 2'b01, 1'b0);
+      fork
+        apb_write(REG_SENSOR_CTRL, (point % 2 == 0) ? 32'h0 : 32'h3);
+        begin
+          wait (apb_busy);
+          #(fall_ns[point]);
+          presetn = 1'b0;
+          fall_edge = alarm_edges;
+          #(RESET_MIN_NS);
+          presetn = 1'b1;
+        end
+      join
+      rise_edge = alarm_edges;
+      settle_to(rise_edge + 3);
+      expect_port_span(what, fall_edge, 2, int'(rise_edge - fall_edge) + 3, 1'b0, "after presetn fell");
+      apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
+      apb_expect(REG_ALARM, 32'h0, 32'hFFFF_FFFF);
+    end
+
+    // core reset with the output off: reads during the reset and in the first pclk cycle after it
+    alarm_state(2'b01, 2'b01, 1'b1);
+    fork
+      core_reset(RESET_MIN_NS);
+      begin
+        wait (rst_n === 1'b0);
+        apb_expect(REG_SENSOR_CTRL, 32'h1, 32'hFFFF_FFFF);
+        wait (rst_n === 1'b1);
+        apb_expect(REG_SENSOR_CTRL, 32'h1, 32'hFFFF_FFFF);
+        apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+      end
+    join
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    bench::check(sensor_alarm === 1'b0, "sensor_alarm high after a core reset with the output off");
+
+    // SENSOR_CTRL written during a core reset, and in the first pclk cycle after one. The first reset
+    // is longer than the minimum, so that the whole write falls inside it.
+    alarm_state(2'b01, 2'b01, 1'b1);
+    fork
+      core_reset(2.0 * RESET_MIN_NS);
+      begin
+        wait (rst_n === 1'b0);
+        write_with_event(REG_SENSOR_CTRL, 32'h3, -2, access_edge);
+        bench::check(rst_n === 1'b0, "SENSOR_CTRL write meant for the core reset ended after it");
+        expect_port("output on during a core reset", access_edge, -1, 1'b0);
+        expect_port("output on during a core reset", access_edge, 0, 1'b1);
+      end
+    join
+    wait_ready(TABLE_INIT_CYCLES + 200);
+    alarm_state(2'b01, 2'b01, 1'b1);
+    fork
+      core_reset(RESET_MIN_NS);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        apb_write(REG_SENSOR_CTRL, 32'h3);
+        @(negedge pclk);
+        access_edge = alarm_write_edge;
+        expect_port("output on just after a core reset", access_edge, -1, 1'b0);
+        expect_port("output on just after a core reset", access_edge, 0, 1'b1);
+      end
+    join
+    wait_ready(TABLE_INIT_CYCLES + 200);
+
+    // both resets together, released in either order; the APB reset governs
+    for (int order = 0; order < 2; order++) begin
+      alarm_state(2'b01, 2'b01, 1'b1);
+      @(posedge clk);
+      #(0.3 * period_ns);
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      #(RESET_MIN_NS);
+      if (order == 0) presetn = 1'b1;
+      else rst_n = 1'b1;
+      #30.0;
+      rst_n = 1'b1;
+      presetn = 1'b1;
+      #0.1;
+      rise_edge = alarm_rise_edge;
+      settle_to(rise_edge + 6);
+      what = (order == 0) ? "both resets, presetn released first" : "both resets, rst_n released first";
+      expect_port_span(what, rise_edge, 1, 3, 1'b0, "after presetn rose");
+      expect_port_span(what, rise_edge, 4, 6, 1'b1, "after presetn rose");
+      apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
+      wait_ready(TABLE_INIT_CYCLES + 200);
+    end
+
+    set_temp(10'd300);
+    repeat (3) @(posedge pclk);
+    apb_write(REG_ALARM, 32'h3);
+    check_registers_default("after the alarm resets");
+  endtask
+
   // APB
   task automatic expect_unmapped(input logic [12:0] addr);
     apb_write(addr, 32'hFFFF_FFFF);
@@ -4682,7 +5171,9 @@
   task automatic test_apb();
     logic [31:0] data;
     bit slverr;
+    set_temp(TEMP_HIGH);
     power_up(RESET_MIN_NS);
+    alarm_after_power_up("power-up");
     check_registers_default("reset");
     apb_expect(REG_SENSOR, 32'h0028_012C, 32'h00FF_03FF);
     apb_expect(REG_ID + 13'd3, ID_VALUE, 32'hFFFF_FFFF);
@@ -4816,17 +5307,34 @@
     repeat (4) @(posedge pclk);
     bench::check(sensor_alarm === 1'b0, "sensor_alarm high after both alarms were cleared");
     apb_write(REG_SENSOR_CTRL, 32'h0);
-    apb_expect(REG_SENSOR_CTRL, 32'h0, 32'h1);
+    apb_expect(REG_SENSOR_CTRL, 32'h0, 32'hFFFF_FFFF);
     set_temp(10'd1000);
     set_droop(8'd200);
     repeat (10) @(posedge pclk);
     apb_expect(REG_ALARM, 32'h0, 32'h3);
     apb_expect(REG_SENSOR, 32'h000A_0064, 32'h00FF_03FF);
-    apb_write(REG_SENSOR_CTRL, 32'h1);
+    apb_write(REG_SENSOR_CTRL, 32'h3);
     repeat (10) @(posedge pclk);
     apb_expect(REG_SENSOR, 32'h00C8_03E8, 32'h00FF_03FF);
     apb_expect(REG_ALARM, 32'h3, 32'h3);
     bench::check(sensor_alarm === 1'b1, "sensor_alarm low with both alarms set");
+
+    // Software written for release 1.1 restarts sampling with a write of 1, which now also turns the
+    // output off. The bits still set, and the output comes back with a write of 3.
+    begin
+      longint off_edge;
+      longint on_edge;
+      apb_write(REG_SENSOR_CTRL, 32'h0);
+      repeat (3) @(posedge pclk);
+      apb_write(REG_ALARM, 32'h3);
+      write_with_event(REG_SENSOR_CTRL, 32'h1, -2, off_edge);
+      repeat (10) @(posedge pclk);
+      apb_expect(REG_ALARM, 32'h3, 32'hFFFF_FFFF);
+      apb_expect(REG_SENSOR_CTRL, 32'h1, 32'hFFFF_FFFF);
+      write_with_event(REG_SENSOR_CTRL, 32'h3, -2, on_edge);
+      expect_port_span("sampling restarted with a write of 1", off_edge, -1, int'(on_edge - off_edge) - 1, 1'b0);
+      expect_port("output on again", on_edge, 0, 1'b1);
+    end
     set_temp(10'd300);
     set_droop(8'd40);
     apb_reset(RESET_MIN_NS);
@@ -4835,6 +5343,156 @@
     check_registers_default("presetn");
   endtask
 
+  // SENSOR ALARM OUTPUT ENABLE
+  // SENSOR_CTRL[1] gates the port only. Each case starts from alarm_state and names the access edge A of
+  // its write. The edge model checks the port at every edge besides the outcomes named here.
+  task automatic alarm_enable_cases();
+    longint access_edge;
+    longint second_edge;
+    string what;
+
+    // unused bits and full-width reads
+    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'hFFFF_FFFF);
+    apb_write(REG_SENSOR_CTRL, 32'hFFFF_FFFE);
+    apb_expect(REG_SENSOR_CTRL, 32'h2, 32'hFFFF_FFFF);
+    apb_write(REG_SENSOR_CTRL, 32'hFFFF_FFFF);
+    apb_expect(REG_SENSOR_CTRL, 32'h3, 32'hFFFF_FFFF);
+    apb_write(REG_SENSOR_CTRL, 32'hFFFF_FFFC);
+    apb_expect(REG_SENSOR_CTRL, 32'h0, 32'hFFFF_FFFF);
+    apb_write(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT);
+
+    // an event with the output on, and with it off
+    alarm_state(2'b11, 2'b00, 1'b0);
+    write_with_event(REG_SENSOR_CTRL, 32'h3, 3, access_edge);
+    settle_to(access_edge + 3);
+    expect_port("event, output on", access_edge, 2, 1'b0);
+    expect_port("event, output on", access_edge, 3, 1'b1);
+    alarm_state(2'b11, 2'b00, 1'b0);
+    write_with_event(REG_SENSOR_CTRL, 32'h1, 3, access_edge);
+    settle_to(access_edge + 7);
+    expect_port_span("event after the output was turned off", access_edge, -1, 7, 1'b0);
+    apb_expect(REG_SENSOR_CTRL, 32'h1, 32'hFFFF_FFFF);
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+
+    // output turned off with an alarm pending, and on again with the bit still set
+    alarm_state(2'b11, 2'b01, 1'b0);
+    write_with_event(REG_SENSOR_CTRL, 32'h1, -2, access_edge);
+    settle_to(access_edge + 2);
+    expect_port("output off, ALARM set", access_edge, -1, 1'b1);
+    expect_port_span("output off, ALARM set", access_edge, 0, 2, 1'b0);
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+    write_with_event(REG_SENSOR_CTRL, 32'h3, -2, access_edge);
+    settle_to(access_edge + 2);
+    expect_port("output on, ALARM still set", access_edge, -1, 1'b0);
+    expect_port_span("output on, ALARM still set", access_edge, 0, 2, 1'b1);
+
+    // the enable written at the edge of an event, one edge before it and one after
+    for (int offset = -1; offset <= 1; offset++) begin
+      for (int written = 0; written < 2; written++) begin
+        logic [1:0] start = written ? 2'b01 : 2'b11;
+        what = $sformatf("SENSOR_CTRL %0d written from %0d, event at A%s%0d", written ? 3 : 1, start,
+                         (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+        alarm_state(start, 2'b00, 1'b0);
+        write_with_event(REG_SENSOR_CTRL, written ? 32'h3 : 32'h1, offset, access_edge);
+        settle_to(access_edge + 2);
+        for (int edge_offset = -2; edge_offset <= 2; edge_offset++)
+          expect_port(what, access_edge, edge_offset,
+                      edge_offset >= offset && (edge_offset >= 0 ? written[0] : start[1]));
+        apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+      end
+    end
+
+    // the same with the other ALARM bit already set
+    alarm_state(2'b11, 2'b10, 1'b0);
+    write_with_event(REG_SENSOR_CTRL, 32'h1, 0, access_edge);
+    expect_port("output off at an event, droop bit set", access_edge, -1, 1'b1);
+    expect_port("output off at an event, droop bit set", access_edge, 0, 1'b0);
+    apb_expect(REG_ALARM, 32'h3, 32'hFFFF_FFFF);
+
+    // ALARM clear, then SENSOR_CTRL, back to back
+    alarm_state(2'b01, 2'b01, 1'b0);
+    write_pair(REG_ALARM, 32'h1, REG_SENSOR_CTRL, 32'h3, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port_span("clear, then output on, code low", access_edge, -1, 5, 1'b0);
+    apb_expect(REG_ALARM, 32'h0, 32'hFFFF_FFFF);
+    alarm_state(2'b01, 2'b01, 1'b1);
+    write_pair(REG_ALARM, 32'h1, REG_SENSOR_CTRL, 32'h3, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port_span("clear, then output on, code high", access_edge, -1, 1, 1'b0);
+    expect_port_span("clear, then output on, code high", access_edge, 2, 4, 1'b1);
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+    alarm_state(2'b01, 2'b01, 1'b0);
+    write_pair(REG_ALARM, 32'h1, REG_SENSOR_CTRL, 32'h3, 1, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port_span("clear, event, then output on", access_edge, -1, 1, 1'b0);
+    expect_port_span("clear, event, then output on", access_edge, 2, 4, 1'b1);
+    alarm_state(2'b01, 2'b11, 1'b0);
+    write_pair(REG_ALARM, 32'h1, REG_SENSOR_CTRL, 32'h3, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port_span("partial clear, then output on", access_edge, -1, 1, 1'b0);
+    expect_port_span("partial clear, then output on", access_edge, 2, 4, 1'b1);
+    apb_expect(REG_ALARM, 32'h2, 32'hFFFF_FFFF);
+
+    // SENSOR_CTRL, then ALARM clear, back to back
+    alarm_state(2'b11, 2'b01, 1'b0);
+    write_pair(REG_SENSOR_CTRL, 32'h1, REG_ALARM, 32'h1, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port("output off, then clear", access_edge, -1, 1'b1);
+    expect_port_span("output off, then clear", access_edge, 0, 4, 1'b0);
+    apb_expect(REG_ALARM, 32'h0, 32'hFFFF_FFFF);
+    alarm_state(2'b11, 2'b01, 1'b1);
+    write_pair(REG_SENSOR_CTRL, 32'h1, REG_ALARM, 32'h1, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port("output off, then clear, code high", access_edge, -1, 1'b1);
+    expect_port_span("output off, then clear, code high", access_edge, 0, 4, 1'b0);
+    apb_expect(REG_ALARM, 32'h1, 32'hFFFF_FFFF);
+    alarm_state(2'b11, 2'b01, 1'b0);
+    write_pair(REG_SENSOR_CTRL, 32'h3, REG_ALARM, 32'h1, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port_span("output kept on, then clear", access_edge, -1, 1, 1'b1);
+    expect_port_span("output kept on, then clear", access_edge, 2, 4, 1'b0);
+    alarm_state(2'b11, 2'b11, 1'b0);
+    write_pair(REG_SENSOR_CTRL, 32'h1, REG_ALARM, 32'h1, -2, access_edge, second_edge);
+    settle_to(access_edge + 5);
+    expect_port("output off, then partial clear", access_edge, -1, 1'b1);
+    expect_port_span("output off, then partial clear", access_edge, 0, 4, 1'b0);
+    apb_expect(REG_ALARM, 32'h2, 32'hFFFF_FFFF);
+    write_with_event(REG_SENSOR_CTRL, 32'h3, -2, access_edge);
+    settle_to(access_edge);
+    expect_port("output on after a partial clear", access_edge, -1, 1'b0);
+    expect_port("output on after a partial clear", access_edge, 0, 1'b1);
+
+    // every SENSOR_CTRL value written over every start value, the temperature code high throughout
+    for (int start = 0; start < 4; start++) begin
+      for (int value = 0; value < 4; value++) begin
+        logic [1:0] start_bits = 2'(start);
+        logic [1:0] value_bits = 2'(value);
+        logic [9:0] temp_kept;
+        what = $sformatf("SENSOR_CTRL %0d written over %0d", value, start);
+        alarm_state(start_bits, 2'b00, 1'b1);
+        write_with_event(REG_SENSOR_CTRL, 32'(value), -2, access_edge);
+        settle_to(access_edge + 3);
+        expect_port(what, access_edge, -1, start_bits[0] && start_bits[1]);
+        expect_port(what, access_edge, 0, start_bits[0] && value_bits[1]);
+        expect_port(what, access_edge, 1, start_bits[0] && value_bits[1]);
+        expect_port(what, access_edge, 2, (start_bits[0] || value_bits[0]) && value_bits[1]);
+        expect_port(what, access_edge, 3, (start_bits[0] || value_bits[0]) && value_bits[1]);
+        apb_expect(REG_SENSOR_CTRL, 32'(value), 32'hFFFF_FFFF);
+        apb_expect(REG_ALARM, 32'(start_bits[0] || value_bits[0]), 32'hFFFF_FFFF);
+        set_temp(TEMP_HIGH + 10'd1);
+        repeat (3) @(posedge pclk);
+        temp_kept = value_bits[0] ? TEMP_HIGH + 10'd1 : start_bits[0] ? TEMP_HIGH : TEMP_LOW;
+        apb_expect(REG_SENSOR, {8'd0, DROOP_LOW, 6'd0, temp_kept}, 32'hFFFF_FFFF);
+      end
+    end
+
+    set_temp(10'd300);
+    set_droop(8'd40);
+    repeat (3) @(posedge pclk);
+    apb_write(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT);
+    apb_write(REG_ALARM, 32'h3);
+  endtask
+
   function automatic void item_with_seq(input logic [15:0] seq);
     send_item item = stimulus::aligned_write(2, 1, 1'b0);
     item.own_seq = 1'b1;
@@ -4857,7 +5515,7 @@
         3: apb_expect(REG_SENSOR_LIMIT, sensor_limit_shadow, 32'hFFFF_FFFF);
         4: apb_read(REG_STATUS, data, slverr);
         5: apb_expect(REG_WEIGHT + 13'(4 * 3), 32'(weight_shadow[3]), 32'hFF);
-        default: apb_expect(REG_SENSOR_CTRL, sensor_ctrl_shadow, 32'h1);
+        default: apb_expect(REG_SENSOR_CTRL, sensor_ctrl_shadow, 32'hFFFF_FFFF);
       endcase
       repeat (draw::range(0, 20)) @(posedge pclk);
     end
@@ -5091,8 +5749,14 @@
       "fmask": test_fmask();
       "fmask_sweep": test_fmask_sweep();
       "full": test_full();
-      "reset": test_reset();
-      "apb": test_apb();
+      "reset": begin
+        test_reset();
+        alarm_resets();
+      end
+      "apb": begin
+        test_apb();
+        alarm_enable_cases();
+      end
       "cases": test_cases();
       default: bench::fail($sformatf("unknown test %s", test_name));
     endcase
