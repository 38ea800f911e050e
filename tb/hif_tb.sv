module hif_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hif_tb_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;

  logic pkt_valid = 1'b0;
  beat_t pkt_data = '0;
  logic pkt_first = 1'b0;
  logic [1:0] pkt_kind = '0;
  logic [63:0] pkt_addr = '0;
  logic [13:0] pkt_len = '0;
  logic [2:0] pkt_tc = '0;
  logic pkt_ro = 1'b0;
  logic [15:0] pkt_seq = '0;
  logic pkt_ready;

  logic tx_valid;
  logic tx_sop;
  logic tx_eop;
  logic [127:0] tx_hdr;
  beat_t tx_data;
  logic [63:0] tx_strb;
  logic tx_ready = 1'b0;

  logic fc_valid = 1'b0;
  logic [2:0] fc_tc = '0;
  logic [7:0] fc_ph = '0;
  logic [11:0] fc_pd = '0;
  logic fc_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sensor_alarm;

  logic [19:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_out;

  hif dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_first   (pkt_first),
    .pkt_kind    (pkt_kind),
    .pkt_addr    (pkt_addr),
    .pkt_len     (pkt_len),
    .pkt_tc      (pkt_tc),
    .pkt_ro      (pkt_ro),
    .pkt_seq     (pkt_seq),
    .pkt_ready   (pkt_ready),
    .tx_valid    (tx_valid),
    .tx_sop      (tx_sop),
    .tx_eop      (tx_eop),
    .tx_hdr      (tx_hdr),
    .tx_data     (tx_data),
    .tx_strb     (tx_strb),
    .tx_ready    (tx_ready),
    .fc_valid    (fc_valid),
    .fc_tc       (fc_tc),
    .fc_ph       (fc_ph),
    .fc_pd       (fc_pd),
    .fc_ready    (fc_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sensor_alarm(sensor_alarm),
    .scan_in     (scan_in),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock runs 0.04% slow, so its phase drifts across the core clock.
  localparam real PCLK_PERIOD_NS = 10.004;

  initial begin
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // RUN STATE
  longint cycle = 0;
  int num_classes = MAX_CLASSES;
  bit checks_on = 1'b0;
  string test_name = "workload";
  int unsigned seed_value = 1;
  int seed_count = 1;  // random runs this many seeds from seed_value on
  localparam int DROP_MARGIN = 60;
  localparam int FC_READY_CYCLES = 8;
  localparam int APB_TIMEOUT = 100;

  // SCOREBOARD STATE
  longint arrivals = 0;
  longint writes_accepted = 0;
  longint in_beats_total = 0;
  longint out_beats_total = 0;
  longint out_tlps_total = 0;
  longint class_tlps[MAX_CLASSES];
  longint class_beats[MAX_CLASSES];
  longint class_in_beats[MAX_CLASSES];
  longint release_tlps_total = 0;
  longint pending_tlps_total = 0;
  longint reserved_total = 0;
  longint data_tlps_total = 0;
  longint reordered_tlps = 0;
  longint latest_arrival_out = -1;
  longint page_crossings = 0;

  // Open flags stand beside the handles, because a null test on a module-level
  // handle was folded away by one simulator.
  write_item in_write = null;
  bit in_open = 1'b0;
  int in_beat = 0;
  tlp_item data_queue[MAX_CLASSES][$];
  tlp_item release_queue[$];
  tlp_item pending_queue[$];
  bit unretired[longint];
  longint release_head_since = 0;

  bit seq_known = 1'b0;
  logic [15:0] seq_expected = '0;
  bit model_seq_error = 1'b0;
  bit model_kind_error = 1'b0;

  logic [63:0] table_address[TABLE_ENTRIES];
  logic [31:0] table_data[TABLE_ENTRIES];
  bit table_mask[TABLE_ENTRIES];
  bit table_uncertain[TABLE_ENTRIES];
  int table_cut_word[TABLE_ENTRIES];
  logic [31:0] table_cut_data[TABLE_ENTRIES];
  bit pending_bit[TABLE_ENTRIES];

  longint granted_ph[MAX_CLASSES];
  longint granted_pd[MAX_CLASSES];
  longint used_ph[MAX_CLASSES];
  longint used_pd[MAX_CLASSES];

  bit latency_probe = 1'b0;
  int latency_worst = -1;
  int latency_samples = 0;

  longint core_release_cycle = 0;
  longint first_ready_cycle = -1;
  longint first_fc_ready_cycle = -1;
  bit first_ready_transfer = 1'b0;
  bit first_fc_transfer = 1'b0;

  initial begin
    for (int c = 0; c < MAX_CLASSES; c++) begin
      class_tlps[c] = 0;
      class_beats[c] = 0;
      class_in_beats[c] = 0;
      granted_ph[c] = 0;
      granted_pd[c] = 0;
      used_ph[c] = 0;
      used_pd[c] = 0;
    end
    for (int v = 0; v < TABLE_ENTRIES; v++) begin
      table_address[v] = '0;
      table_data[v] = '0;
      table_mask[v] = 1'b1;
      table_uncertain[v] = 1'b0;
      table_cut_word[v] = 0;
      table_cut_data[v] = '0;
      pending_bit[v] = 1'b0;
    end
  end

  // CLASSES
  function automatic int class_of(int tc);
    return tc % num_classes;
  endfunction

  // A TC of the class, drawn among all TCs that share it
  function automatic int tc_in_class(int traffic);
    int choices = (TC_COUNT - 1 - traffic) / num_classes + 1;
    if (choices == 1) return traffic;
    return traffic + num_classes * draw::range(0, choices - 1);
  endfunction

  function automatic logic [7:0] class_mask(int traffic);
    return 8'(1 << traffic);
  endfunction

  function automatic logic [7:0] every_class();
    return 8'((1 << num_classes) - 1);
  endfunction

  // CONTROLLER MODEL
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST = 2;
  localparam int READY_LOW = 3;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_on = 12;
  int burst_off = 3;
  int burst_count = 0;
  int pool_ph[MAX_CLASSES];
  int pool_pd[MAX_CLASSES];
  bit hold_returns[MAX_CLASSES];
  int gift_ph[MAX_CLASSES];
  int gift_pd[MAX_CLASSES];
  longint return_due[MAX_CLASSES][$];
  int return_ph[MAX_CLASSES][$];
  int return_pd[MAX_CLASSES][$];
  int return_delay_min = 16;
  int return_delay_max = 48;
  int fc_idle_percent = 0;
  realtime return_time[MAX_CLASSES];  // last credit return taken, per class
  int fc_next_class = 0;
  int fc_returns = 0;
  bit fc_busy = 1'b0;

  initial begin
    for (int c = 0; c < MAX_CLASSES; c++) begin
      pool_ph[c] = 32;
      pool_pd[c] = 512;
      hold_returns[c] = 1'b0;
      gift_ph[c] = 0;
      gift_pd[c] = 0;
    end
  end

  // INPUT SIDE OF THE SCOREBOARD
  function automatic void add_data_tlps(write_item write);
    logic [63:0] start = write.addr;
    logic [63:0] stop_address = write.addr + 64'(write.len);
    int traffic = class_of(int'(write.tc));
    write.tlps_left = 0;
    while (start < stop_address) begin
      logic [63:0] boundary = (start / TLP_BOUNDARY + 1) * TLP_BOUNDARY;
      logic [63:0] stop = (stop_address < boundary) ? stop_address : boundary;
      tlp_item tlp = new();
      tlp.kind = KIND_DATA;
      tlp.traffic = traffic;
      tlp.tc = write.tc;
      tlp.ro = write.ro;
      tlp.start = start;
      tlp.size = int'(stop - start);
      tlp.offset = int'(start - write.addr);
      tlp.owner = write;
      tlp.arrival = write.arrival;
      tlp.last_of_write = (stop == stop_address);
      tlp.from_pending = 1'b0;
      data_queue[traffic].push_back(tlp);
      write.tlps_left++;
      start = stop;
    end
    unretired[write.arrival] = 1'b1;
  endfunction

  function automatic void complete_write(write_item write);
    tlp_item tlp;
    if (write.kind == KIND_DATA) return;
    if (write.kind == KIND_RESERVED) begin
      model_kind_error = 1'b1;
      reserved_total++;
      return;
    end
    tlp = new();
    tlp.kind = write.kind;
    tlp.traffic = class_of(int'(write.tc));
    tlp.tc = write.tc;
    tlp.ro = 1'b0;
    tlp.owner = null;
    tlp.arrival = write.arrival;
    tlp.accept_cycle = cycle;
    tlp.last_retire = -1;
    tlp.due_time = $realtime;
    tlp.from_pending = 1'b0;
    if (write.kind == KIND_COMPLETION) begin
      tlp.start = write.addr;
      tlp.size = write.len;
      tlp.bytes = new[write.len];
      for (int k = 0; k < write.len; k++) tlp.bytes[k] = write.payload[k];
    end else begin
      tlp.vector = write.payload[0];
      tlp.size = 4;
    end
    if (release_queue.size() == 0) release_head_since = cycle;
    release_queue.push_back(tlp);
  endfunction

  function automatic void input_monitor();
    if (!(pkt_valid === 1'b1 && pkt_ready === 1'b1)) return;
    in_beats_total++;
    if (!in_open) begin
      write_item write = new();
      write.arrival = arrivals;
      arrivals++;
      writes_accepted++;
      write.kind = int'(pkt_kind);
      write.addr = pkt_addr;
      write.len = int'(pkt_len);
      write.tc = pkt_tc;
      write.ro = pkt_ro;
      write.seq = pkt_seq;
      write.beats = (write.kind == KIND_DATA) ? (write.len + BEAT_BYTES - 1) / BEAT_BYTES : 1;
      write.accept_cycle = cycle;
      write.retire_cycle = -1;
      if (seq_known && pkt_seq != seq_expected) model_seq_error = 1'b1;
      seq_known = 1'b1;
      seq_expected = pkt_seq + 16'd1;
      if (write.kind == KIND_DATA) add_data_tlps(write);
      if (write.kind == KIND_DATA && write.addr / 4096 != (write.addr + 64'(write.len) - 1) / 4096) page_crossings++;
      in_write = write;
      in_open = 1'b1;
      in_beat = 0;
    end
    for (int k = 0; k < BEAT_BYTES; k++) in_write.payload.push_back(pkt_data[8*k +: 8]);
    class_in_beats[class_of(int'(in_write.tc))]++;
    in_beat++;
    if (in_beat == in_write.beats) begin
      complete_write(in_write);
      in_write = null;
      in_open = 1'b0;
    end
  endfunction

  // RELEASE MODEL
  function automatic bit earlier_retired(longint arrival);
    longint oldest;
    if (unretired.first(oldest)) return oldest >= arrival;
    return 1'b1;
  endfunction

  // TABLE WRITES AGAINST A RELEASE
  // While the table sweep rewrites a vector, a TLP for it may carry each word's value from
  // before or after its write. Each word is taken as the TLP on tx_ shows it when it is one of
  // the two, and the sweep judges the combination afterwards.
  int race_vector = -1;
  logic [31:0] race_old[3];
  logic [31:0] race_new[3];
  int race_tlps = 0;
  logic [31:0] race_shown[3];
  realtime race_due = 0.0;

  function automatic logic [31:0] race_word(int word, logic [31:0] shown);
    return (shown == race_new[word]) ? race_new[word] : race_old[word];
  endfunction

  function automatic void resolve_vector(tlp_item tlp);
    logic [63:0] addr = table_address[tlp.vector] & ~64'h3;
    logic [31:0] data = table_data[tlp.vector];
    if (int'(tlp.vector) == race_vector) begin
      addr = {race_word(1, tx_hdr[95:64]), race_word(0, tx_hdr[127:96])};
      data = race_word(2, tx_data[8 * int'(addr[5:0]) +: 32]);
    end
    tlp.start = addr;
    tlp.size = 4;
    tlp.bytes = new[4];
    for (int k = 0; k < 4; k++) tlp.bytes[k] = data[8*k +: 8];
    if (tlp.from_pending) tlp.tc = 3'd0;
  endfunction

  function automatic void race_seen(tlp_item tlp);
    logic [31:0] data;
    if (tlp == null || tlp.kind != KIND_INTERRUPT || int'(tlp.vector) != race_vector) return;
    for (int k = 0; k < 4; k++) data[8*k +: 8] = tlp.bytes[k];
    race_tlps++;
    race_shown = '{tlp.start[31:0], tlp.start[63:32], data};
    race_due = tlp.due_time;
  endfunction

  function automatic void pop_release();
    void'(release_queue.pop_front());
    release_head_since = cycle;
  endfunction

  function automatic void drop_interrupt();
    pending_bit[release_queue[0].vector] = 1'b1;
    pop_release();
  endfunction

  function automatic void retire(write_item write);
    unretired.delete(write.arrival);
    write.retire_cycle = cycle;
    foreach (release_queue[k]) begin
      if (release_queue[k].arrival > write.arrival) begin
        release_queue[k].last_retire = cycle;
        release_queue[k].due_time = $realtime;
      end
    end
  endfunction

  // A masked interrupt at the head is taken as dropped once its release is
  // certain to have been decided, or at once when a later TLP shows it.
  function automatic void model_tick();
    while (release_queue.size() > 0 && release_queue[0].kind == KIND_INTERRUPT) begin
      tlp_item head = release_queue[0];
      longint since = head.accept_cycle;
      if (!table_mask[head.vector] || head.either_tc || !earlier_retired(head.arrival)) break;
      if (head.last_retire > since) since = head.last_retire;
      if (release_head_since > since) since = release_head_since;
      if (cycle - since <= DROP_MARGIN) break;
      drop_interrupt();
    end
  endfunction

  function automatic string describe_header(logic [127:0] header);
    return $sformatf("tc %0d ro %0d len %0d be %h addr %h", header[22:20], header[13], header[9:0],
                     header[39:32], {header[95:64], header[127:96]});
  endfunction

  function automatic tlp_item match_tlp(logic [127:0] header);
    int traffic = class_of(int'(header[22:20]));
    string expected = "";
    if (data_queue[traffic].size() > 0) begin
      if (data_queue[traffic][0].header() == header) return data_queue[traffic].pop_front();
      expected = {expected, " data head: ", describe_header(data_queue[traffic][0].header())};
    end
    foreach (pending_queue[k]) begin
      tlp_item tlp = pending_queue[k];
      resolve_vector(tlp);
      if (tlp.header() == header) begin
        pending_queue.delete(k);
        return tlp;
      end
      expected = {expected, $sformatf(" pending vector %0d: ", tlp.vector), describe_header(tlp.header())};
    end
    while (release_queue.size() > 0) begin
      tlp_item tlp = release_queue[0];
      if (tlp.kind == KIND_INTERRUPT) resolve_vector(tlp);
      if (tlp.header() == header) begin
        if (tlp.kind == KIND_INTERRUPT && table_mask[tlp.vector] && !tlp.either_tc)
          bench::fail($sformatf("interrupt on masked vector %0d was sent", tlp.vector));
        pop_release();
        return tlp;
      end
      // An interrupt whose unmask raced its release may have gone to its pending bit,
      // and a later release shows that it did
      if (tlp.either_tc) begin
        tlp.from_pending = 1'b1;
        resolve_vector(tlp);
        pop_release();
        if (tlp.header() == header) return tlp;
        tlp.either_tc = 1'b0;
        pending_queue.push_back(tlp);
        continue;
      end
      if (tlp.kind == KIND_INTERRUPT && table_mask[tlp.vector]) begin
        drop_interrupt();
        continue;
      end
      expected = {expected, " release head: ", describe_header(tlp.header())};
      break;
    end
    for (int v = 0; v < TABLE_ENTRIES; v++) begin
      if (pending_bit[v] && header == make_header(header[22:20], 1'b0, table_address[v] & ~64'h3, 4)) begin
        bench::fail($sformatf("interrupt on vector %0d sent while masked, after it was left pending", v));
        return null;
      end
    end
    bench::fail($sformatf("unexpected TLP (%s);%s", describe_header(header), expected));
    return null;
  endfunction

  // OUTPUT SIDE OF THE SCOREBOARD
  tlp_item out_tlp = null;
  bit out_open = 1'b0;
  int out_beat = 0;
  bit out_skip = 1'b0;
  int out_ph = 0;
  int out_pd = 0;
  int out_traffic = 0;
  bit out_held = 1'b0;
  logic out_snap_sop = 1'b0;
  logic out_snap_eop = 1'b0;
  logic [127:0] out_snap_hdr = '0;
  beat_t out_snap_data = '0;
  logic [63:0] out_snap_strb = '0;

  function automatic beat_t lane_mask(logic [63:0] strobe);
    beat_t mask;
    for (int lane = 0; lane < BEAT_BYTES; lane++) mask[8*lane +: 8] = {8{strobe[lane]}};
    return mask;
  endfunction

  function automatic void start_tlp();
    logic [127:0] header = tx_hdr;
    int traffic = class_of(int'(header[22:20]));
    int length = (header[9:0] == 10'd0) ? 1024 : int'(header[9:0]);
    tlp_item tlp;
    out_tlps_total++;
    class_tlps[traffic]++;
    out_traffic = traffic;
    out_ph = 1;
    out_pd = (length + 3) / 4;
    used_ph[traffic] += out_ph;
    used_pd[traffic] += out_pd;
    bench::check(used_ph[traffic] <= granted_ph[traffic],
          $sformatf("class %0d header credits overrun: used %0d of %0d granted", traffic,
                    used_ph[traffic], granted_ph[traffic]));
    bench::check(used_pd[traffic] <= granted_pd[traffic],
          $sformatf("class %0d data credits overrun: used %0d of %0d granted", traffic,
                    used_pd[traffic], granted_pd[traffic]));
    tlp = match_tlp(header);
    race_seen(tlp);
    out_beat = 0;
    out_tlp = tlp;
    out_open = (tlp != null);
    out_skip = (tlp == null);
    // A data TLP that follows a TLP of a later write has left out of arrival order
    if (tlp != null && tlp.kind == KIND_DATA) begin
      data_tlps_total++;
      if (tlp.arrival < latest_arrival_out) reordered_tlps++;
      else latest_arrival_out = tlp.arrival;
    end
    if (tlp == null || tlp.kind == KIND_DATA) return;
    if (tlp.from_pending) begin
      pending_tlps_total++;
      return;
    end
    release_tlps_total++;
    if (!earlier_retired(tlp.arrival)) begin
      longint oldest;
      void'(unretired.first(oldest));
      bench::fail($sformatf("release TLP of arrival %0d presented before data write %0d retired", tlp.arrival,
                     oldest));
    end
    if (latency_probe && tlp.last_retire > tlp.accept_cycle + 20) begin
      int latency = int'(cycle - tlp.last_retire);
      latency_samples++;
      if (latency > latency_worst) latency_worst = latency;
      bench::check(latency <= RELEASE_LATENCY_LIMIT,
            $sformatf("release latency %0d cycles exceeds %0d", latency, RELEASE_LATENCY_LIMIT));
    end
  endfunction

  function automatic void finish_tlp();
    schedule_return(out_traffic, out_ph, out_pd);
    if (out_open && out_tlp.kind == KIND_DATA) begin
      out_tlp.owner.tlps_left--;
      if (out_tlp.last_of_write) begin
        bench::check(out_tlp.owner.tlps_left == 0, "write retired with TLPs missing");
        retire(out_tlp.owner);
      end
    end
    out_tlp = null;
    out_open = 1'b0;
    out_skip = 1'b0;
  endfunction

  function automatic void accept_beat();
    beat_t data;
    logic [63:0] strobe;
    int count;
    out_beats_total++;
    class_beats[out_traffic]++;
    if (!out_open) begin
      if (tx_eop) finish_tlp();
      return;
    end
    count = out_tlp.beat_count();
    if (out_beat < count) begin
      if (!out_tlp.expected_beat(out_beat, data, strobe))
        bench::fail($sformatf("TLP at %h carries payload that had not arrived", out_tlp.start));
      if (tx_strb !== strobe)
        bench::fail($sformatf("TLP at %h beat %0d: strobe %h, expected %h", out_tlp.start, out_beat, tx_strb,
                       strobe));
      else if (((tx_data ^ data) & lane_mask(strobe)) != '0)
        bench::fail($sformatf("TLP at %h beat %0d: payload differs on lanes %h", out_tlp.start, out_beat,
                       tx_strb));
      bench::check(tx_sop === (out_beat == 0), $sformatf("TLP at %h beat %0d: wrong sop", out_tlp.start, out_beat));
      bench::check(tx_eop === (out_beat == count - 1),
            $sformatf("TLP at %h beat %0d of %0d: wrong eop", out_tlp.start, out_beat, count));
    end else begin
      bench::fail($sformatf("TLP at %h runs past its %0d beats", out_tlp.start, count));
    end
    case_compare(out_tlp, out_traffic);
    out_beat++;
    if (tx_eop === 1'b1) finish_tlp();
  endfunction

  bit show_beats = 1'b0;
  bit show_idle = 1'b0;
  bit show_apb = 1'b0;

  function automatic void output_monitor();
    bit fresh;
    if (show_beats && tx_valid === 1'b1)
      $display("%0d tx %b%b%b hdr %h strb %h data %h", cycle, tx_ready, tx_sop, tx_eop, tx_hdr, tx_strb, tx_data[63:0]);
    if (tx_valid !== 1'b1) begin
      if (show_idle) begin
        string text = "";
        for (int c = 0; c < num_classes; c++) begin
          int staged = 0;
          for (int k = 0; k < data_queue[c].size(); k++)
            if (data_queue[c][k].owner.payload.size() >= data_queue[c][k].owner.len) staged++;
          text = {text, $sformatf(" %0d:%0d/%0d%s(%0d/%0d)", c, staged, data_queue[c].size(), hold_returns[c] ? "h" : "",
                                  granted_ph[c] - used_ph[c], granted_pd[c] - used_pd[c])};
        end
        $display("%0d idle:%s", cycle, text);
      end
      bench::check(!out_held, "tx_valid fell before the beat was accepted");
      out_held = 1'b0;
      return;
    end
    fresh = !out_held;
    if (out_held) begin
      if (tx_sop !== out_snap_sop || tx_eop !== out_snap_eop || tx_hdr !== out_snap_hdr ||
          tx_strb !== out_snap_strb || ((tx_data ^ out_snap_data) & lane_mask(tx_strb)) != '0)
        bench::fail("tx_ changed while the beat waited for tx_ready");
    end
    if (fresh) begin
      bench::check(!$isunknown({tx_sop, tx_eop, tx_strb}), "tx_sop, tx_eop or tx_strb unknown with tx_valid");
      bench::check(tx_sop === 1'b1 || tx_hdr == '0, "tx_hdr not zero on a beat without sop");
      if (tx_sop === 1'b1) begin
        bench::check(!out_open && !out_skip, "start of packet before the previous TLP ended");
        start_tlp();
      end else if (!out_open && !out_skip) begin
        bench::fail("beat without start of packet");
        out_skip = 1'b1;
      end
    end
    if (tx_ready) accept_beat();
    out_held = !tx_ready;
    out_snap_sop = tx_sop;
    out_snap_eop = tx_eop;
    out_snap_hdr = tx_hdr;
    out_snap_data = tx_data;
    out_snap_strb = tx_strb;
  endfunction

  function automatic void schedule_return(int traffic, int ph, int pd);
    return_due[traffic].push_back(cycle + draw::range(return_delay_min, return_delay_max));
    return_ph[traffic].push_back(ph);
    return_pd[traffic].push_back(pd);
  endfunction

  function automatic void give_credits(int traffic, int ph, int pd);
    gift_ph[traffic] += ph;
    gift_pd[traffic] += pd;
  endfunction

  // Credits that a class holds in the engine, with those still to be handed out.
  // Valid for a class whose returns are held and which has no TLP on its way.
  function automatic int balance_ph(int traffic);
    return int'(granted_ph[traffic] - used_ph[traffic]) + gift_ph[traffic];
  endfunction

  function automatic int balance_pd(int traffic);
    return int'(granted_pd[traffic] - used_pd[traffic]) + gift_pd[traffic];
  endfunction

  // Tops a class up to exactly the credits asked for
  function automatic void give_exact(int traffic, int ph, int pd);
    int have_ph = balance_ph(traffic);
    int have_pd = balance_pd(traffic);
    if (have_ph > ph || have_pd > pd) begin
      bench::fail($sformatf("class %0d already holds %0d header and %0d data credits, more than %0d and %0d", traffic,
                            have_ph, have_pd, ph, pd));
      return;
    end
    give_credits(traffic, ph - have_ph, pd - have_pd);
  endfunction

  function automatic void credit_monitor();
    if (fc_valid === 1'b1 && fc_ready === 1'b1) begin
      int traffic = class_of(int'(fc_tc));
      granted_ph[traffic] += fc_ph;
      granted_pd[traffic] += fc_pd;
      return_time[traffic] = $realtime;
      if (first_fc_ready_cycle < 0) first_fc_transfer = 1'b1;
      fc_busy = 1'b0;
      fc_valid <= 1'b0;
    end
    if (fc_ready === 1'b1 && first_fc_ready_cycle < 0) first_fc_ready_cycle = cycle;
  endfunction

  function automatic void controller_step();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = draw::chance(ready_percent);
      READY_BURST: begin
        burst_count = (burst_count + 1) % (burst_on + burst_off);
        ready = burst_count < burst_on;
      end
      default: ready = 1'b0;
    endcase
    tx_ready <= ready;
    if (fc_busy || (fc_idle_percent > 0 && draw::chance(fc_idle_percent))) return;
    for (int n = 0; n < num_classes; n++) begin
      int traffic = (fc_next_class + n) % num_classes;
      int ph = (gift_ph[traffic] > HEADER_POOL_LIMIT) ? HEADER_POOL_LIMIT : gift_ph[traffic];
      int pd = (gift_pd[traffic] > DATA_POOL_LIMIT) ? DATA_POOL_LIMIT : gift_pd[traffic];
      gift_ph[traffic] -= ph;
      gift_pd[traffic] -= pd;
      while (!hold_returns[traffic] && return_due[traffic].size() > 0 && return_due[traffic][0] <= cycle &&
             ph + return_ph[traffic][0] <= HEADER_POOL_LIMIT && pd + return_pd[traffic][0] <= DATA_POOL_LIMIT) begin
        ph += return_ph[traffic].pop_front();
        pd += return_pd[traffic].pop_front();
        void'(return_due[traffic].pop_front());
      end
      // Returns take turns among the TCs that share the class
      if (ph > 0 || pd > 0) begin
        fc_valid <= 1'b1;
        fc_tc <= 3'(traffic + num_classes * (fc_returns % ((TC_COUNT - 1 - traffic) / num_classes + 1)));
        fc_returns++;
        fc_ph <= 8'(ph);
        fc_pd <= 12'(pd);
        fc_busy = 1'b1;
        fc_next_class = (traffic + 1) % num_classes;
        return;
      end
    end
  endfunction

  // PACKET CORE DRIVER
  send_item send_queue[$];
  send_item drive_item = null;
  bit drive_open = 1'b0;
  int drive_beat = 0;
  int drive_wait = 0;
  bit drive_late_done = 1'b0;
  int bubble_percent = 0;
  int first_flag_percent = 0;
  logic [15:0] seq_next = 16'd0;

  function automatic void driver_step();
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      drive_beat++;
      pkt_valid <= 1'b0;
      if (drive_beat == drive_item.beats.size()) begin
        drive_item = null;
        drive_open = 1'b0;
      end
    end else if (pkt_valid === 1'b1) begin
      return;
    end
    if (!drive_open) begin
      if (send_queue.size() == 0) return;
      drive_item = send_queue.pop_front();
      drive_open = 1'b1;
      drive_beat = 0;
      drive_wait = drive_item.gap;
      drive_late_done = 1'b0;
    end
    if (drive_item.late_beat == drive_beat && !drive_late_done) begin
      drive_wait = drive_item.late_cycles;
      drive_late_done = 1'b1;
    end
    if (drive_wait > 0) begin
      drive_wait--;
      return;
    end
    if (bubble_percent > 0 && draw::chance(bubble_percent)) return;
    pkt_valid <= 1'b1;
    pkt_data <= drive_item.beats[drive_beat];
    if (drive_beat == 0) begin
      if (!drive_item.own_seq) begin
        drive_item.seq = seq_next;
        drive_item.own_seq = 1'b1;
      end
      seq_next = drive_item.seq + 16'd1;
      pkt_first <= 1'b1;
      pkt_kind <= 2'(drive_item.kind);
      pkt_addr <= drive_item.addr;
      pkt_len <= 14'(drive_item.len);
      pkt_tc <= drive_item.tc;
      pkt_ro <= drive_item.ro;
      pkt_seq <= drive_item.seq;
    end else begin
      // Continuation beats carry noise on the sideband, which the engine must ignore
      beat_t noise = draw::beat();
      pkt_first <= drive_item.first_on_continuation && (first_flag_percent > 0) && draw::chance(first_flag_percent);
      pkt_kind <= noise[1:0];
      pkt_addr <= noise[127:64];
      pkt_len <= noise[141:128];
      pkt_tc <= noise[146:144];
      pkt_ro <= noise[150];
      pkt_seq <= noise[175:160];
    end
  endfunction

  function automatic bit driver_idle();
    return send_queue.size() == 0 && !drive_open && pkt_valid !== 1'b1;
  endfunction

  // CORE RESET
  event core_reset_event;

  always @(negedge rst_n or core_reset_event) begin
    if (checks_on) begin
      in_write = null;
      in_open = 1'b0;
      for (int c = 0; c < num_classes; c++) begin
        data_queue[c].delete();
        granted_ph[c] = 0;
        granted_pd[c] = 0;
        used_ph[c] = 0;
        used_pd[c] = 0;
        return_due[c].delete();
        return_ph[c].delete();
        return_pd[c].delete();
        gift_ph[c] = pool_ph[c];
        gift_pd[c] = pool_pd[c];
      end
      release_queue.delete();
      pending_queue.delete();
      unretired.delete();
      for (int v = 0; v < TABLE_ENTRIES; v++) begin
        table_address[v] = '0;
        table_data[v] = '0;
        table_mask[v] = 1'b1;
        pending_bit[v] = 1'b0;
      end
      apb_core_reset_hit();
      seq_known = 1'b0;
      model_seq_error = 1'b0;
      model_kind_error = 1'b0;
      out_tlp = null;
      out_open = 1'b0;
      out_skip = 1'b0;
      out_held = 1'b0;
      fc_busy = 1'b0;
      fc_valid <= 1'b0;
      drive_item = null;
      drive_open = 1'b0;
      pkt_valid <= 1'b0;
      first_ready_cycle = -1;
      first_fc_ready_cycle = -1;
      first_ready_transfer = 1'b0;
      first_fc_transfer = 1'b0;
    end
  end

  always @(posedge rst_n) core_release_cycle = cycle;

  // PORT RULES UNDER RESET
  longint core_out_cycles = 0;

  function automatic void reset_rules();
    if (rst_n !== 1'b1) begin
      bench::check(pkt_ready === 1'b0, "pkt_ready high while rst_n is low");
      bench::check(tx_valid === 1'b0, "tx_valid high while rst_n is low");
      bench::check(fc_ready === 1'b0, "fc_ready high while rst_n is low");
      core_out_cycles = 0;
      return;
    end
    core_out_cycles++;
    bench::check(!$isunknown({pkt_ready, tx_valid, fc_ready}), "pkt_ready, tx_valid or fc_ready unknown");
    if (core_out_cycles > FC_READY_CYCLES)
      bench::check(fc_ready === 1'b1, "fc_ready low with the core out of reset");
    if (core_out_cycles <= TABLE_INIT_CYCLES)
      bench::check(pkt_ready !== 1'b1, $sformatf("pkt_ready high %0d cycles after rst_n rose, before the table initialisation",
                                          core_out_cycles));
    if (pkt_ready === 1'b1 && first_ready_cycle < 0) begin
      first_ready_cycle = cycle;
      first_ready_transfer = (pkt_valid === 1'b1);
      if (show_beats) $display("%0d first pkt_ready: pkt_valid %b, queued %0d, open %b", cycle, pkt_valid, send_queue.size(), drive_open);
    end
  endfunction

  // INPUT WHILE THE BUFFER HAS ROOM
  // Neither bank can be full while fewer beats are staged than a bank has lines, so
  // with aligned writes and no completions the input may stop only for a descriptor
  // read, one cycle at a time. The margin covers the registered pkt_ready.
  localparam int ROOM_LIMIT = BANK_LINES - 16;

  bit room_watch = 1'b0;
  longint room_base = 0;
  longint room_peak = 0;
  longint room_cycles = 0;
  longint room_refusals = 0;
  bit room_refused = 1'b0;

  function automatic void room_step();
    longint staged;
    bit refused;
    if (!room_watch) return;
    staged = in_beats_total - out_beats_total - room_base;
    if (staged > room_peak) room_peak = staged;
    refused = pkt_valid === 1'b1 && pkt_ready !== 1'b1;
    if (staged < ROOM_LIMIT) begin
      room_cycles++;
      if (refused) room_refusals++;
      if (refused && room_refused)
        bench::fail($sformatf("input refused beats for two cycles with %0d beats staged", staged));
    end
    room_refused = refused;
  endfunction

  // INPUT AND OUTPUT WHILE A CLASS IS HELD
  // A class without credits sends nothing, so every beat of it that the input took is still in
  // the buffer. A cycle has room while those beats, plus a reserve for the beats of the other
  // classes between their write and the release of their slot, fit in the buffer. Cycles are
  // counted in windows by the held class's share of the buffer, the cycles without room last.
  localparam int BUFFER_BEATS = 2 * BANK_LINES;
  localparam int ROUND_TRIP_ROOM = 64;
  localparam int HELD_WINDOWS = 4;

  bit held_watch = 1'b0;
  int held_traffic = 0;
  longint held_base = 0;
  longint held_level = 0;
  longint held_first_refusal = -1;  // held beats staged when the input first refused with room
  longint other_base = 0;
  longint other_last_in = 0;
  longint other_last_out = 0;
  longint held_cycles[HELD_WINDOWS + 1];
  longint held_offered[HELD_WINDOWS + 1];
  longint held_taken[HELD_WINDOWS + 1];
  longint held_in[HELD_WINDOWS + 1];
  longint other_in[HELD_WINDOWS + 1];
  longint other_out[HELD_WINDOWS + 1];
  longint other_peak[HELD_WINDOWS + 1];

  function automatic longint other_beats(bit output_side);
    longint total = 0;
    for (int c = 0; c < num_classes; c++)
      if (c != held_traffic) total += output_side ? class_beats[c] : class_in_beats[c];
    return total;
  endfunction

  function automatic void held_start();
    for (int w = 0; w <= HELD_WINDOWS; w++) begin
      held_cycles[w] = 0;
      held_offered[w] = 0;
      held_taken[w] = 0;
      held_in[w] = 0;
      other_in[w] = 0;
      other_out[w] = 0;
      other_peak[w] = 0;
    end
    held_base = class_in_beats[held_traffic] - class_beats[held_traffic];
    held_level = 0;
    held_first_refusal = -1;
    other_last_in = other_beats(1'b0);
    other_last_out = other_beats(1'b1);
    other_base = other_last_in - other_last_out;
  endfunction

  function automatic bit held_room(longint level);
    return level + ROUND_TRIP_ROOM <= BUFFER_BEATS;
  endfunction

  // The window is chosen by the level before this cycle's transfer
  function automatic void held_step();
    int window;
    longint level;
    longint in_now;
    longint out_now;
    if (!held_watch) return;
    window = held_room(held_level) ? int'(held_level * HELD_WINDOWS / BUFFER_BEATS) : HELD_WINDOWS;
    level = class_in_beats[held_traffic] - class_beats[held_traffic] - held_base;
    in_now = other_beats(1'b0);
    out_now = other_beats(1'b1);
    held_cycles[window]++;
    if (pkt_valid === 1'b1) begin
      held_offered[window]++;
      if (pkt_ready === 1'b1) held_taken[window]++;
      else if (window < HELD_WINDOWS && held_first_refusal < 0) held_first_refusal = held_level;
    end
    held_in[window] += level - held_level;
    other_in[window] += in_now - other_last_in;
    other_out[window] += out_now - other_last_out;
    if (in_now - out_now - other_base > other_peak[window]) other_peak[window] = in_now - out_now - other_base;
    held_level = level;
    other_last_in = in_now;
    other_last_out = out_now;
  endfunction

  // MAIN CLOCK PROCESS
  always @(posedge clk) begin
    cycle++;
    bench::cycle = cycle;
    if (checks_on) begin
      reset_rules();
      input_monitor();
      credit_monitor();
      output_monitor();
      model_tick();
      drain_step();
      room_step();
      held_step();
    end
    controller_step();
    driver_step();
  end

  // APB DOMAIN RULES
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) apb_reset_edges++;
    else apb_reset_edges = 0;
    if (checks_on && apb_reset_edges >= 2) bench::check(sensor_alarm === 1'b0, "sensor_alarm high during presetn");
  end

  // The APB side leaves reset at the second pclk edge after presetn rises, so
  // pready cannot be high before the third. A rise within 0.2 ns of an edge, or
  // in scan mode, is not judged.
  localparam int APB_RELEASE_EDGES = 2;

  int apb_release_edges = 1000;
  realtime apb_release_time = 0.0;
  realtime pclk_edge_time = 0.0;

  always @(posedge presetn) begin
    apb_release_time = $realtime;
    apb_release_edges = ($realtime - pclk_edge_time < 0.2 || test_mode === 1'b1) ? 1000 : 0;
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (presetn === 1'b1 && apb_release_edges <= APB_RELEASE_EDGES) begin
      if ($realtime - apb_release_time < 0.2) begin
        apb_release_edges = 1000;
      end else begin
        apb_release_edges++;
        if (checks_on)
          bench::check(apb_pready !== 1'b1,
                       $sformatf("apb_pready high at pclk edge %0d after presetn rose", apb_release_edges));
      end
    end
  end

  // APB MASTER
  logic [7:0] weight_shadow[MAX_CLASSES];
  logic [31:0] sensor_limit_shadow = SENSOR_LIMIT_DEFAULT;
  logic [31:0] sensor_ctrl_shadow = SENSOR_CTRL_DEFAULT;
  bit apb_busy = 1'b0;
  bit apb_busy_write = 1'b0;
  logic [12:0] apb_busy_addr = '0;
  logic [31:0] apb_busy_data = '0;
  bit apb_hit_by_core_reset = 1'b0;
  bit apb_aborted = 1'b0;
  int apb_waits = 0;

  initial begin
    for (int c = 0; c < MAX_CLASSES; c++) weight_shadow[c] = 8'(WEIGHT_DEFAULT);
  end

  function automatic bit is_table(logic [12:0] addr);
    return addr >= REG_MSIX || (addr >= REG_PBA && addr < REG_PBA + 13'h20);
  endfunction

  // A table write cut by a reset may or may not land, so either value is accepted later.
  function automatic void mark_cut_write();
    int vector;
    if (!(apb_busy && apb_busy_write && apb_busy_addr >= REG_MSIX)) return;
    vector = int'((apb_busy_addr - REG_MSIX) >> 4);
    table_uncertain[vector] = 1'b1;
    table_cut_word[vector] = int'(apb_busy_addr[3:2]);
    table_cut_data[vector] = apb_busy_data;
  endfunction

  function automatic void apb_core_reset_hit();
    if (!apb_busy) return;
    apb_hit_by_core_reset = 1'b1;
    mark_cut_write();
  endfunction

  always @(negedge presetn) begin
    if (checks_on) begin
      for (int c = 0; c < MAX_CLASSES; c++) weight_shadow[c] = 8'(WEIGHT_DEFAULT);
      sensor_limit_shadow = SENSOR_LIMIT_DEFAULT;
      sensor_ctrl_shadow = SENSOR_CTRL_DEFAULT;
      mark_cut_write();
    end
  end

  // PSLVERR is required when the core is in reset for the whole access and
  // forbidden when no core reset came near it. An access that starts within
  // the crossing time after rst_n rises may still see the core in reset.
  localparam int RESET_CROSSING_CYCLES = 60;

  function automatic bit near_core_reset(bit reset_before, longint since_release);
    return reset_before || apb_hit_by_core_reset || since_release <= RESET_CROSSING_CYCLES;
  endfunction

  function automatic void table_error_rules(logic [12:0] addr, bit slverr, bit reset_before, longint since_release);
    if (reset_before && rst_n !== 1'b1)
      bench::check(slverr, $sformatf("table access to %h with the core in reset ended without PSLVERR", addr));
    else if (!near_core_reset(reset_before, since_release))
      bench::check(!slverr, $sformatf("table access to %h ended with PSLVERR", addr));
  endfunction

  function automatic bit core_in_reset_now();
    return rst_n !== 1'b1 || core_out_cycles < TABLE_INIT_CYCLES;
  endfunction

  // The core can send the pending interrupt before the unmasking write has
  // finished on APB, so the bench expects it from the start of that write.
  // A queued interrupt of the vector may still fall due and go to its pending
  // bit before the write takes effect, so it may leave with either TC.
  function automatic void unmask_started(logic [12:0] addr, logic [31:0] data);
    int vector = int'((addr - REG_MSIX) >> 4);
    tlp_item tlp;
    if (addr < REG_MSIX || addr[3:2] != 2'd3 || data[0] || !table_mask[vector]) return;
    foreach (release_queue[k])
      if (release_queue[k].kind == KIND_INTERRUPT && int'(release_queue[k].vector) == vector) release_queue[k].either_tc = 1'b1;
    if (!pending_bit[vector]) return;
    tlp = new();
    pending_bit[vector] = 1'b0;
    tlp.kind = KIND_INTERRUPT;
    tlp.vector = 8'(vector);
    tlp.from_pending = 1'b1;
    tlp.tc = 3'd0;
    tlp.ro = 1'b0;
    tlp.owner = null;
    tlp.arrival = -1;
    pending_queue.push_back(tlp);
  endfunction

  function automatic void table_written(logic [12:0] addr, logic [31:0] data);
    int vector = int'((addr - REG_MSIX) >> 4);
    int word = int'(addr[3:2]);
    table_uncertain[vector] = 1'b0;
    case (word)
      0: table_address[vector][31:0] = {data[31:2], 2'b00};
      1: table_address[vector][63:32] = data;
      2: table_data[vector] = data;
      default: table_mask[vector] = data[0];
    endcase
  endfunction

  function automatic void register_written(logic [12:0] addr, logic [31:0] data);
    logic [12:0] word = {addr[12:2], 2'b00};
    if (word >= REG_WEIGHT && word < REG_WEIGHT + 13'(4 * num_classes)) weight_shadow[int'((word - REG_WEIGHT) >> 2)] = data[7:0];
    if (word == REG_SENSOR_LIMIT) sensor_limit_shadow = data & 32'h00FF_03FF;
    if (word == REG_SENSOR_CTRL) sensor_ctrl_shadow = data & 32'h1;
    if (word == REG_STATUS) begin
      if (data[0]) model_seq_error = 1'b0;
      if (data[1]) model_kind_error = 1'b0;
    end
  endfunction

  function automatic logic [31:0] table_word(int vector, int word);
    case (word)
      0: return table_address[vector][31:0];
      1: return table_address[vector][63:32];
      2: return table_data[vector];
      default: return {31'd0, table_mask[vector]};
    endcase
  endfunction

  // Compares a table read with the bench's copy; a word cut by a reset may hold either value.
  function automatic void table_compare(logic [12:0] addr, logic [31:0] data);
    int vector = int'((addr - REG_MSIX) >> 4);
    int word = int'(addr[3:2]);
    logic [31:0] expected = table_word(vector, word);
    if (word == 3) data = data & 32'h1;
    if (table_uncertain[vector] && table_cut_word[vector] == word) begin
      logic [31:0] cut = table_cut_data[vector];
      if (word == 0) cut[1:0] = 2'b00;
      if (word == 3) cut = cut & 32'h1;
      bench::check(data == expected || data == cut,
                   $sformatf("vector %0d word %0d reads %h after a cut write of %h", vector, word, data, cut));
    end else begin
      bench::check(data == expected, $sformatf("vector %0d word %0d reads %h, expected %h", vector, word, data, expected));
    end
  endfunction

  // One process serves every APB transfer and its checks, so that code is
  // compiled once. A transfer cut by presetn is dropped and marked aborted.
  localparam int APB_WRITE = 0;
  localparam int APB_READ = 1;
  localparam int APB_EXPECT = 2;
  localparam int APB_EXPECT_TABLE = 3;

  bit apb_request = 1'b0;
  bit apb_done = 1'b0;
  int apb_request_op = APB_READ;
  logic [12:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_request_mask = '0;
  logic [31:0] apb_reply_data = '0;
  bit apb_reply_error = 1'b0;

  function automatic void apb_complete(int op, logic [12:0] addr, logic [31:0] data, logic [31:0] mask,
                                       bit reset_before, longint since_release, bit late_setup);
    logic [31:0] read_data = apb_reply_data;
    bit slverr = apb_reply_error;
    bench::check(!slverr || read_data == '0, $sformatf("access to %h ended with PSLVERR and read data %h", addr, read_data));
    if (is_table(addr)) table_error_rules(addr, slverr, reset_before, since_release);
    else begin
      bench::check(!slverr, $sformatf("register access to %h ended with PSLVERR", addr));
      if (late_setup)
        bench::check(apb_waits <= APB_LATE_SETUP_CYCLES,
                     $sformatf("register access to %h just after presetn took %0d wait states", addr, apb_waits));
      else
        bench::check(apb_waits == 0, $sformatf("register access to %h took %0d wait states", addr, apb_waits));
    end
    case (op)
      APB_WRITE: begin
        if (!is_table(addr)) register_written(addr, data);
        else if (!slverr && !apb_hit_by_core_reset && !reset_before && rst_n === 1'b1 && addr >= REG_MSIX)
          table_written(addr, data);
      end
      APB_EXPECT: begin
        if (slverr && is_table(addr) && near_core_reset(reset_before, since_release)) return;
        bench::check(!slverr, $sformatf("read of %h ended with PSLVERR", addr));
        bench::check((read_data & mask) == (data & mask),
                     $sformatf("read of %h gave %h, expected %h (mask %h)", addr, read_data, data, mask));
      end
      APB_EXPECT_TABLE: begin
        if (slverr && near_core_reset(reset_before, since_release)) return;
        bench::check(!slverr, $sformatf("read of %h ended with PSLVERR", addr));
        table_compare(addr, read_data);
      end
      default: ;
    endcase
  endfunction

  // APB clock edges since presetn last rose. The count steps with a nonblocking
  // assignment, so a process woken by the same edge reads the edges before it.
  int apb_edges_since_reset = 0;

  always @(posedge presetn) apb_edges_since_reset = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_edges_since_reset < 1000) apb_edges_since_reset <= apb_edges_since_reset + 1;
  end

  initial begin : apb_server
    bit write;
    bit reset_before;
    bit late_setup;
    longint since_release;
    forever begin
      @(posedge pclk);
      if (apb_request && presetn === 1'b1) begin
        write = (apb_request_op == APB_WRITE);
        reset_before = rst_n !== 1'b1;
        since_release = cycle - core_release_cycle;
        // The setup cycle starts at this edge, the first after presetn rose when the count is 0
        late_setup = apb_edges_since_reset < APB_LATE_SETUP_CYCLES;
        apb_request = 1'b0;
        apb_aborted = 1'b0;
        apb_waits = 0;
        apb_hit_by_core_reset = 1'b0;
        apb_reply_data = '0;
        apb_reply_error = 1'b0;
        apb_busy = 1'b1;
        apb_busy_write = write;
        apb_busy_addr = apb_request_addr;
        apb_busy_data = apb_request_data;
        if (write && !reset_before) unmask_started(apb_request_addr, apb_request_data);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= apb_request_addr;
        apb_pwdata <= write ? apb_request_data : draw::word();
        @(posedge pclk);
        apb_penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1) begin
            // presetn can fall on this very edge, and the abort then runs ahead of its handler, which
            // would find the master idle. The cut write is marked here as well.
            if (checks_on) mark_cut_write();
            apb_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_reply_data = apb_prdata;
            apb_reply_error = apb_pslverr;
            bench::check(!$isunknown({apb_prdata, apb_pslverr}) || write,
                         $sformatf("APB read of %h gave unknown bits", apb_request_addr));
            break;
          end
          apb_waits++;
          if (apb_waits > APB_TIMEOUT) begin
            bench::fail($sformatf("APB access to %h got no pready in %0d cycles", apb_request_addr, APB_TIMEOUT));
            // The master gives up; the word may or may not have been written
            if (write) mark_cut_write();
            apb_aborted = 1'b1;
            break;
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_busy = 1'b0;
        if (show_apb)
          $display("%0d apb op %0d addr %h data %h -> %h err %b waits %0d aborted %b core reset %b late setup %b", cycle,
                   apb_request_op, apb_request_addr, apb_request_data, apb_reply_data, apb_reply_error, apb_waits,
                   apb_aborted, apb_hit_by_core_reset, late_setup);
        if (!apb_aborted)
          apb_complete(apb_request_op, apb_request_addr, apb_request_data, apb_request_mask, reset_before, since_release,
                       late_setup);
        apb_done = 1'b1;
      end
    end
  end

  task automatic apb_call(input int op, input logic [12:0] addr, input logic [31:0] data, input logic [31:0] mask);
    apb_request_op = op;
    apb_request_addr = addr;
    apb_request_data = data;
    apb_request_mask = mask;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
  endtask

  task automatic apb_write(input logic [12:0] addr, input logic [31:0] data);
    apb_call(APB_WRITE, addr, data, '0);
  endtask

  task automatic apb_read(input logic [12:0] addr, output logic [31:0] data, output bit slverr);
    apb_call(APB_READ, addr, '0, '0);
    data = apb_reply_data;
    slverr = apb_reply_error;
  endtask

  task automatic apb_expect(input logic [12:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    apb_call(APB_EXPECT, addr, expected, mask);
  endtask

  task automatic expect_vector(input int vector);
    for (int word = 0; word < 4; word++) apb_call(APB_EXPECT_TABLE, REG_MSIX + 13'(16 * vector + 4 * word), '0, '0);
  endtask

  task automatic program_vector(input int vector, input logic [63:0] addr, input logic [31:0] data, input bit mask);
    for (int word = 0; word < 4; word++) begin
      logic [31:0] value = (word == 0) ? addr[31:0] : (word == 1) ? addr[63:32] : (word == 2) ? data : {31'd0, mask};
      apb_call(APB_WRITE, REG_MSIX + 13'(16 * vector + 4 * word), value, '0);
    end
  endtask

  function automatic logic [31:0] status_expected();
    return {23'd0, core_in_reset_now(), 6'd0, model_kind_error, model_seq_error};
  endfunction

  // The sensor model samples on pclk, so its readings change only between edges.
  task automatic set_temp(input logic [9:0] value);
    @(negedge pclk);
    hif_sensor_stim::temp_value = value;
  endtask

  task automatic set_droop(input logic [7:0] value);
    @(negedge pclk);
    hif_sensor_stim::droop_value = value;
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Core cycles that span a number of pclk cycles, for waits on the APB side
  function automatic int pclk_span(input real pclk_cycles);
    return int'(pclk_cycles * PCLK_PERIOD_NS / period_ns);
  endfunction

  function automatic bit scoreboard_empty();
    if (in_open || out_open || out_skip) return 1'b0;
    for (int c = 0; c < num_classes; c++) if (data_queue[c].size() != 0) return 1'b0;
    return release_queue.size() == 0 && pending_queue.size() == 0;
  endfunction

  function automatic string backlog();
    string text = $sformatf("queued %0d, classes", send_queue.size());
    for (int c = 0; c < num_classes; c++)
      text = {text, $sformatf(" %0d:%0d(%0d/%0d)", c, data_queue[c].size(), granted_ph[c] - used_ph[c],
                              granted_pd[c] - used_pd[c])};
    text = {text, $sformatf(", release %0d, pending %0d, pkt_ready %b, tx_valid %b", release_queue.size(),
                            pending_queue.size(), pkt_ready, tx_valid)};
    return text;
  endfunction

  // One function in the clock process watches every drain, so its code is compiled once.
  bit drain_active = 1'b0;
  int drain_limit = 0;
  int drain_waited = 0;
  int drain_settle = 0;
  string drain_name = "";

  function automatic void drain_step();
    if (!drain_active) return;
    if (driver_idle() && scoreboard_empty()) begin
      drain_settle++;
      if (drain_settle >= 4) drain_active = 1'b0;
      return;
    end
    drain_settle = 0;
    drain_waited++;
    if (drain_waited > drain_limit) begin
      bench::fail($sformatf("%s: traffic still outstanding after %0d cycles: %s", drain_name, drain_limit, backlog()));
      drain_active = 1'b0;
    end
  endfunction

  task automatic drain(input int limit, input string what);
    drain_limit = limit;
    drain_name = what;
    drain_waited = 0;
    drain_settle = 0;
    drain_active = 1'b1;
    wait (!drain_active);
  endtask

  task automatic wait_accepted(input longint count, input int limit, input string what);
    int waited = 0;
    while (writes_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("%s: input took %0d of %0d writes in %0d cycles", what, writes_accepted, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (pkt_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("pkt_ready still low %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // Waits until the input has refused a waiting beat for a number of cycles.
  task automatic wait_stall(input int quiet, input int limit, output bit stalled);
    int refused = 0;
    int waited = 0;
    stalled = 1'b0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (pkt_valid === 1'b1 && pkt_ready !== 1'b1) refused++;
      else refused = 0;
      if (refused >= quiet) begin
        stalled = 1'b1;
        return;
      end
    end
  endtask

  // RESETS
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(0.1 * period_ns * draw::range(1, 9));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // The class count is read from CONFIG before each test, with the core held in reset.
  // The read waits a few APB clocks after presetn, because the first access after an
  // APB reset is checked by the reset test.
  task automatic read_class_count();
    logic [31:0] data;
    bit slverr;
    int count;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(REG_CONFIG, data, slverr);
    count = int'(data[3:0]);
    bench::check(count >= MIN_CLASSES && count <= MAX_CLASSES,
                 $sformatf("CONFIG reads %h, not a class count from %0d to %0d", data, MIN_CLASSES, MAX_CLASSES));
    if (count >= MIN_CLASSES && count <= MAX_CLASSES) num_classes = count;
  endtask

  // Both resets are asserted with no release first. A release window, however short, can hold
  // a clk edge at which the driver takes the queued write that the reset then drops. The core
  // reset is still low from the class count read, so the event stands in for its falling edge.
  // presetn falls 0.3 ns later, clear of the pclk edge at which that read ended.
  task automatic power_up(input real length_ns);
    checks_on = 1'b1;
    if (rst_n === 1'b1) rst_n = 1'b0;
    else -> core_reset_event;
    #0.3;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready(TABLE_INIT_CYCLES + 200);
  endtask

  // STIMULUS
  function automatic void send(input send_item item);
    send_queue.push_back(item);
  endfunction

  // STREAM
  localparam int STREAM_ALIGNED = 0;
  localparam int STREAM_UNALIGNED_KB = 1;
  localparam int STREAM_MIXED = 2;
  localparam int STREAM_HELD = 3;

  bit stream_on = 1'b0;
  int stream_mode = STREAM_ALIGNED;
  logic [7:0] stream_classes = 8'hFF;
  int stream_min_beats = 2;
  int stream_max_beats = 5;
  int stream_cross_percent = 25;
  int stream_completion_percent = 0;
  int stream_interrupt_percent = 0;
  int stream_vectors = 0;
  int stream_masked_vector = -1;
  int stream_reserved_percent = 0;
  int stream_glitch_percent = 0;
  int stream_huge_percent = 0;
  int stream_depth = 4;
  int stream_next_class = 0;
  bit stream_alternate = 1'b0;
  int stream_held_percent = 25;      // chance of a held write, when no pattern is set
  int stream_held_period = 0;        // else one held write in every period of writes
  int stream_held_phase = 0;
  int stream_held_beats = 0;         // beats of a held write, 0 for 2 to 5
  int stream_other_beats = 0;        // beats of the others' writes, 0 for 2 to 5
  send_item held_items[$];

  // A held write of 2 to 5 beats is 128 to 320 bytes, at an aligned or unaligned address
  function automatic send_item held_write();
    int traffic = tc_in_class(held_traffic);
    int beats = (stream_held_beats > 0) ? stream_held_beats : draw::range(2, 5);
    int shortest = (64 * (beats - 1) + 1 > 128) ? 64 * (beats - 1) + 1 : 128;
    logic [63:0] addr;
    if (beats == 1 || draw::chance(50)) return stimulus::aligned_write(traffic, beats, draw::chance(25));
    addr = stimulus::region_address(REGION_DATA);
    addr[11:0] = 12'(draw::word());
    if (addr[5:0] == 6'd0) addr[2] = 1'b1;
    return stimulus::data_write(traffic, addr, draw::range(shortest, 64 * beats));
  endfunction

  function automatic int stream_tc();
    int traffic;
    if (stream_alternate) begin
      do begin
        stream_next_class = (stream_next_class + 1) % num_classes;
      end while (!stream_classes[stream_next_class]);
      return tc_in_class(stream_next_class);
    end
    do begin
      traffic = draw::range(0, num_classes - 1);
    end while (!stream_classes[traffic]);
    return tc_in_class(traffic);
  endfunction

  function automatic send_item stream_item();
    int traffic = stream_tc();
    int pick = draw::range(0, 99);
    send_item item;
    logic [63:0] addr;
    if (stream_mode == STREAM_HELD) begin
      bit held = draw::chance(stream_held_percent);
      if (stream_held_period > 0) begin
        stream_held_phase = (stream_held_phase + 1) % stream_held_period;
        held = (stream_held_phase == 0);
      end
      if (held) begin
        item = held_write();
        held_items.push_back(item);
        return item;
      end
      if (stream_other_beats > 0) return stimulus::aligned_write(traffic, stream_other_beats, draw::chance(stream_cross_percent));
    end
    if (stream_mode == STREAM_ALIGNED || stream_mode == STREAM_HELD)
      return stimulus::aligned_write(traffic, draw::range(stream_min_beats, stream_max_beats), draw::chance(stream_cross_percent));
    if (stream_mode == STREAM_UNALIGNED_KB) begin
      addr = stimulus::region_address(REGION_DATA);
      addr[11:0] = 12'(draw::range(0, 2047));
      if (addr[5:0] == 6'd0) addr[0] = 1'b1;
      return stimulus::data_write(traffic, addr, 1024);
    end
    if (pick < stream_completion_percent) return stimulus::completion_write(traffic, draw::range(4, 16));
    pick -= stream_completion_percent;
    if (pick < stream_interrupt_percent) begin
      int vector = draw::range(0, stream_vectors - 1);
      if (stream_masked_vector >= 0 && draw::chance(20)) vector = stream_masked_vector;
      return stimulus::interrupt_write(traffic, vector);
    end
    pick -= stream_interrupt_percent;
    if (pick < stream_reserved_percent) begin
      item = stimulus::make_item(KIND_RESERVED, stimulus::region_address(REGION_DATA), draw::range(0, 16383), 3'(traffic), 1'b0);
    end else begin
      int len = draw::chance(stream_huge_percent) ? draw::range(8000, 16383) :
                draw::chance(50) ? draw::range(1, 320) : draw::range(1, 1100);
      addr = stimulus::region_address(REGION_DATA);
      addr[12:0] = 13'(draw::word());
      item = stimulus::data_write(traffic, addr, len);
      item.first_on_continuation = 1'b1;
    end
    if (draw::chance(stream_glitch_percent)) begin
      item.own_seq = 1'b1;
      item.seq = 16'(draw::word());
    end
    return item;
  endfunction

  task automatic stream_process();
    forever begin
      @(posedge clk);
      if (stream_on) begin
        while (send_queue.size() < stream_depth) send(stream_item());
      end
    end
  endtask

  // Holds one class's credit returns at a time, so classes leave in another order than they came.
  bit pauses_on = 1'b0;
  int pause_period = 600;
  int pause_length = 400;

  task automatic pause_process();
    int traffic = 0;
    forever begin
      @(posedge clk);
      // A class with no pool is starved on purpose and is left alone, as is one without traffic
      if (pauses_on && (pool_ph[traffic] == 0 || !stream_classes[traffic])) begin
        traffic = (traffic + 1) % num_classes;
      end else if (pauses_on) begin
        hold_returns[traffic] = 1'b1;
        wait_cycles(pause_length);
        hold_returns[traffic] = 1'b0;
        wait_cycles(pause_period - pause_length);
        traffic = (traffic + 1) % num_classes;
      end
    end
  endtask

  task automatic set_pools(input int ph, input int pd);
    for (int c = 0; c < num_classes; c++) begin
      pool_ph[c] = ph;
      pool_pd[c] = pd;
      hold_returns[c] = 1'b0;
    end
  endtask

  // A class with no pool gets only the credits that the test hands out.
  task automatic starve_class(input int traffic);
    pool_ph[traffic] = 0;
    pool_pd[traffic] = 0;
    hold_returns[traffic] = 1'b1;
  endtask

  function automatic bit starved(int tc);
    return pool_ph[class_of(tc)] == 0;
  endfunction

  // A TC whose class has a pool: the one asked for, else the other one, else the lowest
  function automatic int open_tc(int tc, int other);
    if (!starved(tc)) return tc;
    if (!starved(other)) return other;
    for (int t = 0; t < TC_COUNT; t++) if (!starved(t)) return t;
    return tc;
  endfunction

  task automatic give_write_credits(input send_item item);
    int ph;
    int pd;
    stimulus::write_credits(item, ph, pd);
    give_credits(class_of(int'(item.tc)), ph, pd);
  endtask

  task automatic measure(input int warm, input int window, output real in_rate, output real out_rate);
    longint in_start;
    longint out_start;
    wait_cycles(warm);
    in_start = in_beats_total;
    out_start = out_beats_total;
    wait_cycles(window);
    in_rate = real'(in_beats_total - in_start) / real'(window);
    out_rate = real'(out_beats_total - out_start) / real'(window);
  endtask

  // The window is stretched until the staged beats (in less out) are back at
  // their level at its start, so buffer filling does not count as rate.
  // Every write measured this way is 64-byte aligned, so a beat in is a beat out.
  real steady_start_ns = 0.0;
  real steady_end_ns = 0.0;

  task automatic measure_steady(input int warm, input int window, output real in_rate, output real out_rate);
    longint in_start;
    longint out_start;
    longint level;
    int span = window;
    wait_cycles(warm);
    steady_start_ns = $realtime;
    in_start = in_beats_total;
    out_start = out_beats_total;
    level = in_start - out_start;
    wait_cycles(window);
    while (in_beats_total - out_beats_total > level && span < window + 4000) begin
      @(posedge clk);
      span++;
    end
    steady_end_ns = $realtime;
    in_rate = real'(in_beats_total - in_start) / real'(span);
    out_rate = real'(out_beats_total - out_start) / real'(span);
  endtask

  // WORKLOAD
  // The controller accepts freely and returns credits within a few cycles. Unequal
  // class weights and the 256-byte and 4 KB cuts make the read order differ from
  // the arrival order.
  task automatic test_workload();
    real in_rate;
    real out_rate;
    real rate;
    longint reordered_start;
    longint tlps_start;
    longint crossings_start;
    set_pools(64, 1024);
    return_delay_min = 2;
    return_delay_max = 8;
    power_up(RESET_MIN_NS);
    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(4 << (c % 4)) + 32'(2 * (c / 4)));
    stream_mode = STREAM_ALIGNED;
    stream_classes = every_class();
    stream_min_beats = 2;
    stream_max_beats = 5;
    stream_cross_percent = 25;
    stream_on = 1'b1;
    reordered_start = reordered_tlps;
    tlps_start = data_tlps_total;
    crossings_start = page_crossings;
    measure_steady(2000, 8000, in_rate, out_rate);
    $display("FIGURE workload_window_start_ns %0.0f", steady_start_ns);
    $display("FIGURE workload_window_end_ns %0.0f", steady_end_ns);
    stream_on = 1'b0;
    drain(5000, "workload");
    rate = (in_rate < out_rate) ? in_rate : out_rate;
    $display("workload: %0.4f beats in and %0.4f beats out per cycle, %0d TLPs", in_rate, out_rate, out_tlps_total);
    $display("workload: %0d of %0d data TLPs left out of arrival order, %0d writes crossed 4 KB",
             reordered_tlps - reordered_start, data_tlps_total - tlps_start, page_crossings - crossings_start);
    $display("FIGURE sustained_beats_per_cycle %0.4f", rate);
    bench::check(rate >= SUSTAINED_BEATS_PER_CYCLE,
          $sformatf("sustained rate %0.4f beats per cycle is below %0.1f", rate, SUSTAINED_BEATS_PER_CYCLE));
    bench::check(reordered_tlps > reordered_start, "every data TLP left in arrival order");
    bench::check(page_crossings > crossings_start, "no write crossed 4 KB");
  endtask

  // RELEASE LATENCY
  task automatic test_latency();
    int trials = 24;
    set_pools(0, 0);
    for (int c = 0; c < num_classes; c++) starve_class(c);
    power_up(RESET_MIN_NS);
    program_vector(1, stimulus::vector_address(), draw::word(), 1'b0);
    latency_probe = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      int mode = trial % 3;
      int data_class = draw::range(0, num_classes - 1);
      int other_class = (data_class + draw::range(1, num_classes - 1)) % num_classes;
      int release_class = data_class;
      int release_ph;
      int release_pd;
      logic [63:0] addr = stimulus::region_address(REGION_DATA);
      send_item first_write;
      send_item second_write;
      send_item held;
      longint target;
      // A release class apart from the data classes gets its credits at once; one shared
      // with the data gets them with the data, so no data TLP can spend them first.
      if (trial % 4 != 0) begin
        do release_class = draw::range(0, num_classes - 1);
        while (release_class == data_class || release_class == other_class);
      end
      addr[11:0] = 12'(draw::word());
      first_write = stimulus::data_write(tc_in_class(data_class), addr, draw::range(1, 320));
      addr = stimulus::region_address(REGION_DATA);
      addr[11:0] = 12'(draw::word());
      second_write = stimulus::data_write(tc_in_class(other_class), addr, draw::range(1, 320));
      if (trial % 5 == 2) begin
        held = stimulus::interrupt_write(tc_in_class(release_class), 1);
      end else begin
        held = stimulus::completion_write(tc_in_class(release_class), 16);
        held.addr[5:0] = 6'd2;
      end
      release_ph = 1;
      release_pd = 2;
      if (release_class != data_class) give_credits(release_class, release_ph, release_pd);
      target = writes_accepted + ((mode == 2) ? 3 : 2);
      if (mode == 1) begin
        ready_mode = READY_LOW;
        give_write_credits(first_write);
        if (release_class == data_class) give_credits(release_class, release_ph, release_pd);
      end
      send(first_write);
      if (mode == 2) send(second_write);
      send(held);
      wait_accepted(target, 2000, "latency trial");
      wait_cycles(100);
      if (release_class == data_class && mode != 1) give_credits(release_class, release_ph, release_pd);
      case (mode)
        0: give_write_credits(first_write);
        1: ready_mode = READY_ALWAYS;
        default: begin
          give_write_credits(first_write);
          wait_cycles(100);
          give_write_credits(second_write);
        end
      endcase
      drain(2000, "latency trial");
    end
    latency_probe = 1'b0;
    bench::check(latency_samples == trials, $sformatf("latency measured on %0d of %0d trials", latency_samples, trials));
    $display("FIGURE release_latency_cycles %0d", latency_worst);
  endtask

  // CREDITS
  task automatic expect_class_tlps(input int traffic, input longint expected, input string what);
    wait_cycles(300);
    bench::check(class_tlps[traffic] == expected,
          $sformatf("%s: class %0d sent %0d TLPs, expected %0d", what, traffic, class_tlps[traffic], expected));
  endtask

  task automatic test_credits();
    send_item item;
    longint base;
    logic [63:0] addr;
    real in_rate;
    real out_rate;
    int first_class = class_of(3);
    int second_class = class_of(5);
    int pool_class = class_of(6);
    set_pools(32, 512);
    starve_class(first_class);
    starve_class(second_class);
    starve_class(pool_class);
    power_up(RESET_MIN_NS);
    program_vector(9, stimulus::vector_address(), draw::word(), 1'b0);

    // one header credit for a write cut at 4 KB
    base = class_tlps[first_class];
    addr = stimulus::region_address(REGION_DATA);
    addr[11:0] = 12'hFC0;
    item = stimulus::data_write(tc_in_class(first_class), addr, 128);
    send(item);
    expect_class_tlps(first_class, base, "no credits");
    give_credits(first_class, 1, 8);
    expect_class_tlps(first_class, base + 1, "one header credit");
    give_credits(first_class, 1, 0);
    expect_class_tlps(first_class, base + 2, "second header credit");
    drain(500, "header-limited split");

    // data credits for one TLP of the split
    base = class_tlps[first_class];
    addr = stimulus::region_address(REGION_DATA);
    addr[11:0] = 12'hFC0;
    send(stimulus::data_write(tc_in_class(first_class), addr, 128));
    give_credits(first_class, 2, 4);
    expect_class_tlps(first_class, base + 1, "data credits for one TLP");
    give_credits(first_class, 0, 4);
    expect_class_tlps(first_class, base + 2, "data credits for the second TLP");
    drain(500, "data-limited split");

    // data credits one short
    base = class_tlps[first_class];
    send(stimulus::aligned_write(tc_in_class(first_class), 1, 1'b0));
    give_credits(first_class, 1, 3);
    expect_class_tlps(first_class, base, "data credits one short");
    give_credits(first_class, 0, 1);
    expect_class_tlps(first_class, base + 1, "data credits made up");
    drain(500, "short data credits");

    // a completion and an interrupt of one class
    base = class_tlps[second_class];
    item = stimulus::completion_write(tc_in_class(second_class), 16);
    item.addr[5:0] = 6'd2;
    send(item);
    send(stimulus::interrupt_write(tc_in_class(second_class), 9));
    give_credits(second_class, 1, 2);
    expect_class_tlps(second_class, base + 1, "completion then interrupt");
    give_credits(second_class, 1, 2);
    expect_class_tlps(second_class, base + 2, "interrupt after more credits");
    drain(500, "completion and interrupt");

    // a completion and a data write of one class with credits for one of them,
    // first short of data credits (either fits alone, both need 6), then of header credits
    for (int pair = 0; pair < 2; pair++) begin
      base = class_tlps[second_class];
      item = stimulus::completion_write(tc_in_class(second_class), 16);
      item.addr[5:0] = 6'd2;
      send(item);
      send(stimulus::aligned_write(tc_in_class(second_class), 1, 1'b0));
      wait_accepted(writes_accepted + 2, 500, "completion and data write");
      wait_cycles(50);
      if (pair == 0) give_exact(second_class, 2, 5);
      else give_exact(second_class, 1, 64);
      expect_class_tlps(second_class, base + 1, "completion and data write, credits for one");
      if (pair == 0) give_exact(second_class, 1, 4);
      else give_credits(second_class, 1, 0);
      expect_class_tlps(second_class, base + 2, "completion and data write, credits for both");
      drain(500, "completion and data write");
    end

    // header credits for exactly one of two TLPs, with data credits to spare
    base = class_tlps[second_class];
    for (int k = 0; k < 2; k++) send(stimulus::aligned_write(tc_in_class(second_class), 1, 1'b0));
    wait_accepted(writes_accepted + 2, 500, "two writes");
    give_credits(second_class, 1, 64);
    expect_class_tlps(second_class, base + 1, "one header credit, data to spare");
    give_credits(second_class, 1, 0);
    expect_class_tlps(second_class, base + 2, "second header credit");
    drain(500, "header credits with data to spare");

    // half of ten one-beat writes, granted in consecutive cycles
    base = class_tlps[first_class];
    for (int k = 0; k < 10; k++) send(stimulus::aligned_write(tc_in_class(first_class), 1, 1'b0));
    wait_accepted(writes_accepted + 10, 500, "ten writes");
    give_credits(first_class, 5, 40);
    expect_class_tlps(first_class, base + 5, "five of ten");
    give_credits(first_class, 5, 0);
    expect_class_tlps(first_class, base + 10, "ten of ten");
    drain(500, "ten writes");

    // two of four 256-byte TLPs of one write
    base = class_tlps[first_class];
    addr = stimulus::region_address(REGION_DATA);
    addr[9:0] = 10'd0;
    send(stimulus::data_write(tc_in_class(first_class), addr, 1024));
    give_credits(first_class, 2, 64);
    expect_class_tlps(first_class, base + 2, "two of four TLPs");
    give_credits(first_class, 2, 0);
    expect_class_tlps(first_class, base + 4, "four of four TLPs");
    drain(500, "1 KB write");

    // data credits for exactly one of two TLPs, with header credits to spare
    base = class_tlps[first_class];
    for (int k = 0; k < 2; k++) send(stimulus::aligned_write(tc_in_class(first_class), 1, 1'b0));
    wait_accepted(writes_accepted + 2, 500, "two writes");
    give_credits(first_class, 8, 4);
    expect_class_tlps(first_class, base + 1, "one TLP of data credits, headers to spare");
    give_credits(first_class, 0, 4);
    expect_class_tlps(first_class, base + 2, "second TLP of data credits");
    drain(500, "data credits with headers to spare");

    // a pool of 2 header and 2 data credits, returned as used, carries 200 releases
    // and is whole at the end
    small_pool(pool_class);

    // one class starved for 5,000 cycles while the others stream
    base = class_tlps[first_class];
    for (int k = 0; k < 20; k++) send(stimulus::aligned_write(tc_in_class(first_class), 4, 1'b0));
    stream_mode = STREAM_ALIGNED;
    stream_classes = every_class() & ~class_mask(first_class) & ~class_mask(second_class);
    stream_on = 1'b1;
    measure_steady(1000, 4000, in_rate, out_rate);
    stream_on = 1'b0;
    $display("starved class: %0.4f beats in and %0.4f out per cycle from the other classes", in_rate, out_rate);
    bench::check(in_rate >= SUSTAINED_BEATS_PER_CYCLE,
          $sformatf("input fell to %0.4f beats per cycle while one class was starved", in_rate));
    bench::check(class_tlps[first_class] == base, "starved class sent TLPs without credits");
    hold_returns[first_class] = 1'b0;
    give_credits(first_class, 32, 512);
    drain(10000, "starved class");
  endtask

  task automatic small_pool(input int traffic);
    longint base;
    int vector;
    send_item item;
    logic [63:0] addr;
    for (int k = 0; k < 8; k++) begin
      addr = stimulus::vector_address();
      addr[5:2] = 4'(2 * k + 1);
      program_vector(40 + k, addr, draw::word(), 1'b0);
    end
    return_delay_min = 1;
    return_delay_max = 40;
    pool_ph[traffic] = 2;
    pool_pd[traffic] = 2;
    hold_returns[traffic] = 1'b0;
    give_exact(traffic, 2, 2);
    for (int k = 0; k < 200; k++) begin
      if (k % 3 == 0) begin
        vector = 40 + (k / 3) % 8;
        send(stimulus::interrupt_write(tc_in_class(traffic), vector));
      end else begin
        send(stimulus::completion_write(tc_in_class(traffic), 4));
      end
    end
    drain(20000, "small pool");
    while (return_due[traffic].size() > 0 || gift_ph[traffic] > 0 || gift_pd[traffic] > 0 || fc_busy) @(posedge clk);
    wait_cycles(4);
    hold_returns[traffic] = 1'b1;
    bench::check(balance_ph(traffic) == 2 && balance_pd(traffic) == 2,
                 $sformatf("small pool: controller holds %0d and %0d credits back", 2 - balance_ph(traffic),
                           2 - balance_pd(traffic)));

    // the whole data pool for one completion
    base = class_tlps[traffic];
    item = stimulus::completion_write(tc_in_class(traffic), 16);
    item.addr[5:0] = 6'd2;
    send(item);
    expect_class_tlps(traffic, base + 1, "small pool, completion needing both data credits");
    hold_returns[traffic] = 1'b0;
    drain(1000, "small pool, completion");
    while (return_due[traffic].size() > 0 || fc_busy) @(posedge clk);
    wait_cycles(4);

    // the whole header pool for two data writes of one dword each
    hold_returns[traffic] = 1'b1;
    for (int k = 0; k < 2; k++) begin
      addr = stimulus::region_address(REGION_DATA);
      addr[1:0] = 2'd0;
      send(stimulus::data_write(tc_in_class(traffic), addr, 4));
    end
    expect_class_tlps(traffic, base + 3, "small pool, two one-dword writes");
    hold_returns[traffic] = 1'b0;
    drain(1000, "small pool, writes");
    return_delay_min = 16;
    return_delay_max = 48;
    pool_ph[traffic] = 32;
    pool_pd[traffic] = 512;
    give_credits(traffic, 30, 510);
  endtask

  // ORDER
  task automatic test_order();
    longint base;
    longint reordered_start;
    real in_rate;
    real out_rate;
    longint held_writes;
    send_item old_write;
    send_item item;
    bit stalled;
    int held_class = class_of(3);
    int stream_class = class_of(4);
    // Small pools, returned within a few cycles, carry one class at full rate and run out in a pause
    set_pools(32, 320);
    return_delay_min = 4;
    return_delay_max = 12;
    starve_class(held_class);
    power_up(RESET_MIN_NS);

    // one class alone at full rate
    stream_mode = STREAM_ALIGNED;
    stream_classes = class_mask(class_of(6));
    stream_min_beats = 2;
    stream_max_beats = 2;
    stream_cross_percent = 0;
    stream_on = 1'b1;
    measure_steady(500, 2000, in_rate, out_rate);
    stream_on = 1'b0;
    $display("one class: %0.4f beats in and %0.4f out per cycle", in_rate, out_rate);
    bench::check(in_rate >= SUSTAINED_BEATS_PER_CYCLE && out_rate >= SUSTAINED_BEATS_PER_CYCLE,
          $sformatf("one class alone ran at %0.4f in and %0.4f out", in_rate, out_rate));
    drain(2000, "one class");

    // unaligned 1 KB writes of two classes
    stream_mode = STREAM_UNALIGNED_KB;
    stream_classes = class_mask(class_of(1)) | class_mask(class_of(2));
    stream_alternate = 1'b1;
    stream_on = 1'b1;
    measure(1000, 2000, in_rate, out_rate);
    stream_on = 1'b0;
    stream_alternate = 1'b0;
    $display("unaligned 1 KB: %0.4f beats in and %0.4f out per cycle", in_rate, out_rate);
    bench::check(out_rate >= SUSTAINED_BEATS_PER_CYCLE,
          $sformatf("unaligned writes left at %0.4f beats per cycle", out_rate));
    drain(4000, "unaligned writes");

    // credits of one class at a time withheld while two others stream
    stream_mode = STREAM_ALIGNED;
    stream_classes = class_mask(class_of(0)) | class_mask(class_of(1)) | class_mask(class_of(2));
    stream_min_beats = 2;
    stream_max_beats = 5;
    stream_cross_percent = 30;
    pause_period = 600;
    pause_length = 400;
    room_base = in_beats_total - out_beats_total;
    room_peak = 0;
    room_cycles = 0;
    room_refusals = 0;
    reordered_start = reordered_tlps;
    stream_on = 1'b1;
    pauses_on = 1'b1;
    room_watch = 1'b1;
    measure(0, 3000, in_rate, out_rate);
    room_watch = 1'b0;
    stream_on = 1'b0;
    pauses_on = 1'b0;
    wait_cycles(pause_length + 2);
    for (int c = 0; c < num_classes; c++) if (c != held_class) hold_returns[c] = 1'b0;
    drain(6000, "credit pauses");
    $display("credit pauses: %0.4f beats in and %0.4f out per cycle, up to %0d beats staged, %0d cycles with room, %0d refused",
             in_rate, out_rate, room_peak, room_cycles, room_refusals);
    $display("credit pauses: %0d data TLPs left out of arrival order", reordered_tlps - reordered_start);
    bench::check(room_cycles >= 1000, $sformatf("credit pauses: only %0d cycles with room in the buffer", room_cycles));

    // weighted shares of two backlogged classes
    apb_write(REG_WEIGHT + 13'(4 * class_of(5)), 32'd12);
    apb_write(REG_WEIGHT + 13'(4 * class_of(6)), 32'd4);
    wait_cycles(500);
    weighted_shares("weights 12 and 4", 12, 4);
    apb_write(REG_WEIGHT + 13'(4 * class_of(5)), 32'(WEIGHT_DEFAULT));
    apb_write(REG_WEIGHT + 13'(4 * class_of(6)), 32'(WEIGHT_DEFAULT));

    // sequence gap and step back
    apb_write(REG_STATUS, 32'h3);
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    old_write = stimulus::aligned_write(tc_in_class(held_class), 2, 1'b0);
    send(old_write);
    item = stimulus::completion_write(1, draw::range(4, 16));
    item.own_seq = 1'b1;
    item.seq = 16'd40000;
    send(item);
    item = stimulus::completion_write(2, draw::range(4, 16));
    item.own_seq = 1'b1;
    item.seq = 16'd39990;
    send(item);
    send(stimulus::aligned_write(4, 2, 1'b0));
    send(stimulus::completion_write(4, 8));
    wait_cycles(300);
    bench::check(release_tlps_total == 0, "completion released ahead of an earlier data write");
    apb_expect(REG_STATUS, 32'h1, 32'h3);
    give_write_credits(old_write);
    drain(1000, "sequence gap");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h0, 32'h3);

    // arrival tags wrap while one class holds an old write
    old_write = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
    send(old_write);
    wait_accepted(writes_accepted + 1, 500, "old write");
    held_writes = writes_accepted;
    stream_mode = STREAM_ALIGNED;
    stream_classes = class_mask(stream_class);
    stream_min_beats = 1;
    stream_max_beats = 1;
    stream_cross_percent = 0;
    stream_on = 1'b1;
    base = class_tlps[held_class];
    wait_stall(1000, 70000, stalled);
    stream_on = 1'b0;
    bench::check(class_tlps[held_class] == base, "the held write left while later writes were counted");
    $display("input stalled %b after %0d writes behind the held one", stalled, writes_accepted - held_writes);
    bench::check(stalled, "input never stalled behind an unretired write");
    bench::check(writes_accepted - held_writes <= TAG_WRITES_MAX,
                 $sformatf("%0d writes taken behind an unretired write, more than %0d", writes_accepted - held_writes,
                           TAG_WRITES_MAX));
    bench::check(writes_accepted - held_writes >= TAG_WRITES_MIN,
                 $sformatf("input stalled after %0d writes behind an unretired write, before %0d",
                           writes_accepted - held_writes, TAG_WRITES_MIN));
    base = writes_accepted;
    wait_cycles(500);
    bench::check(writes_accepted == base, "input took writes again with the old write still unretired");
    send(stimulus::completion_write(1, 12));
    give_write_credits(old_write);
    drain(5000, "tag wrap");

    // The other classes last issued writes before the tags wrapped. Each now holds a
    // long write that has sent some of its TLPs; a completion that came after it
    // must wait for all of them, whatever old tags the class kept.
    for (int k = 0; k < 200; k++) send(stimulus::aligned_write(tc_in_class(stream_class), 1, 1'b0));
    drain(2000, "writes after the tag wrap");
    for (int traffic = 0; traffic < num_classes; traffic++) begin
      logic [63:0] addr = stimulus::region_address(REGION_DATA);
      longint release_base = release_tlps_total;
      if (traffic == stream_class || traffic == held_class) continue;
      hold_returns[traffic] = 1'b1;
      addr[11:0] = 12'd0;
      send(stimulus::data_write(tc_in_class(traffic), addr, 16383));
      send(stimulus::completion_write(tc_in_class(stream_class), 8));
      wait_accepted(writes_accepted + 2, 1000, "long write and completion");
      wait_cycles(300);
      bench::check(release_tlps_total == release_base,
                   $sformatf("completion left while class %0d still held an earlier long write", traffic));
      hold_returns[traffic] = 1'b0;
      drain(3000, "long write ahead of a completion");
    end
    stream_classes = every_class();
    stream_min_beats = 2;
    stream_max_beats = 5;
  endtask

  // HELD CLASS
  // One class without credits gets a share of the input until the buffer is full, while the
  // other classes stream with credits to spare. With writes of 128 bytes or more the input must
  // take a beat in every cycle with room, and the others' beats must leave at the rate at which
  // a full-rate input brings them, less the reserve. One-beat writes are below the throughput
  // target, so those trials are reported and not judged. Held and other writes come in random
  // order, or in a fixed pattern of one held write in every few writes.
  typedef struct {
    int percent;
    int period;
    int held_beats;
    int other_beats;
  } held_mix_t;

  localparam int HELD_TRIALS = 14;

  function automatic held_mix_t held_mix(int trial);
    case (trial)
      0: return '{20, 0, 0, 0};
      1: return '{25, 0, 0, 0};
      2: return '{30, 0, 0, 0};
      3: return '{35, 0, 0, 0};
      4: return '{0, 2, 2, 2};
      5: return '{0, 3, 2, 2};
      6: return '{0, 4, 2, 5};
      7: return '{0, 3, 3, 2};
      8: return '{0, 4, 3, 4};
      9: return '{0, 2, 3, 5};
      10: return '{40, 0, 1, 0};
      11: return '{60, 0, 1, 0};
      12: return '{0, 2, 1, 2};
      default: return '{0, 3, 1, 3};
    endcase
  endfunction

  // index 0 for writes of 128 bytes or more, 1 for one-beat writes
  real held_worst_in[2] = '{2.0, 2.0};
  real held_worst_out[2] = '{2.0, 2.0};
  real held_worst_offered[2] = '{0.0, 0.0};
  string held_failures[$];

  function automatic string held_share(int window);
    real room = 100.0 * (BUFFER_BEATS - ROUND_TRIP_ROOM) / BUFFER_BEATS;
    if (window == HELD_WINDOWS) return $sformatf("%0.1f-100 %% (no room)", room);
    if (window == HELD_WINDOWS - 1) return $sformatf("%0d-%0.1f %%", 100 * window / HELD_WINDOWS, room);
    return $sformatf("%0d-%0d %%", 100 * window / HELD_WINDOWS, 100 * (window + 1) / HELD_WINDOWS);
  endfunction

  function automatic string held_name(held_mix_t mix);
    string beats = (mix.held_beats == 1) ? "1-beat" : (mix.held_beats > 0) ? $sformatf("%0d-beat", mix.held_beats) : "2-5 beat";
    string others = (mix.other_beats > 0) ? $sformatf("%0d-beat", mix.other_beats) : "2-5 beat";
    if (mix.period == 0) return $sformatf("%s held writes at random, %0d %% of writes", beats, mix.percent);
    return $sformatf("%s held write in every %0d, others %s", beats, mix.period, others);
  endfunction

  function automatic void held_judge(bit ok, string message);
    if (!ok) held_failures.push_back(message);
  endfunction

  task automatic held_trial(input int trial, input held_mix_t mix);
    bit stalled;
    bit judged = (mix.held_beats != 1);
    longint cycles = 0;
    longint offered_cycles = 0;
    longint taken = 0;
    longint held_beats = 0;
    longint others_in = 0;
    longint others_out = 0;
    real in_rate;
    real out_rate;
    real offered;
    string name = $sformatf("held trial %0d", trial);
    held_items.delete();
    stream_held_percent = mix.percent;
    stream_held_period = mix.period;
    stream_held_phase = 0;
    stream_held_beats = mix.held_beats;
    stream_other_beats = mix.other_beats;
    held_start();
    stream_mode = STREAM_HELD;
    stream_on = 1'b1;
    held_watch = 1'b1;
    wait_stall(200, 30000, stalled);
    held_watch = 1'b0;
    stream_on = 1'b0;
    bench::check(stalled, {name, ": the input never stalled"});
    $display("%s, %s: input stalled with %0d held beats staged, first refusal with room at %0d", name, held_name(mix),
             held_level, held_first_refusal);

    for (int w = 0; w <= HELD_WINDOWS; w++) begin
      in_rate = (held_offered[w] > 0) ? real'(held_taken[w]) / real'(held_offered[w]) : 0.0;
      out_rate = (held_cycles[w] > 0) ? real'(other_out[w]) / real'(held_cycles[w]) : 0.0;
      offered = (held_in[w] + other_in[w] > 0) ? real'(other_in[w]) / real'(held_in[w] + other_in[w]) : 0.0;
      $display("%s, share %s: %0d cycles, input %0.4f beats per cycle (%0d refused), others offered %0.4f, sent %0.4f, up to %0d staged",
               name, held_share(w), held_cycles[w], in_rate, held_offered[w] - held_taken[w], offered, out_rate, other_peak[w]);
      if (w == HELD_WINDOWS || held_cycles[w] == 0) continue;
      cycles += held_cycles[w];
      offered_cycles += held_offered[w];
      taken += held_taken[w];
      held_beats += held_in[w];
      others_in += other_in[w];
      others_out += other_out[w];
      if (!judged) continue;
      held_judge(in_rate >= SUSTAINED_BEATS_PER_CYCLE,
                 $sformatf("%s, share %s: input took %0.4f beats per cycle with room in the buffer", name, held_share(w), in_rate));
      held_judge(real'(other_out[w]) >= offered * real'(held_cycles[w]) - real'(ROUND_TRIP_ROOM),
                 $sformatf("%s, share %s: others sent %0.4f beats per cycle, offered %0.4f", name, held_share(w), out_rate,
                           offered));
    end

    // every cycle with room
    in_rate = (offered_cycles > 0) ? real'(taken) / real'(offered_cycles) : 0.0;
    out_rate = (cycles > 0) ? real'(others_out) / real'(cycles) : 0.0;
    offered = (held_beats + others_in > 0) ? real'(others_in) / real'(held_beats + others_in) : 0.0;
    $display("%s, with room: %0d cycles, input %0.4f beats per cycle, others offered %0.4f, sent %0.4f%s", name, cycles,
             in_rate, offered, out_rate, judged ? "" : " (not judged)");
    if (judged)
      held_judge(real'(others_out) >= offered * real'(cycles) - real'(ROUND_TRIP_ROOM),
                 $sformatf("%s: others sent %0.4f beats per cycle with room, offered %0.4f", name, out_rate, offered));
    if (in_rate < held_worst_in[!judged]) held_worst_in[!judged] = in_rate;
    if (out_rate - offered < held_worst_out[!judged] - held_worst_offered[!judged]) begin
      held_worst_out[!judged] = out_rate;
      held_worst_offered[!judged] = offered;
    end

    foreach (held_items[k]) give_write_credits(held_items[k]);
    drain(20000, name);
  endtask

  task automatic test_held();
    held_traffic = class_of(3);
    set_pools(64, 1024);
    return_delay_min = 2;
    return_delay_max = 8;
    starve_class(held_traffic);
    power_up(RESET_MIN_NS);
    stream_classes = every_class() & ~class_mask(held_traffic);
    stream_min_beats = 2;
    stream_max_beats = 5;
    stream_cross_percent = 25;
    for (int trial = 0; trial < HELD_TRIALS; trial++) held_trial(trial, held_mix(trial));
    $display("FIGURE held_class_input_beats_per_cycle %0.4f", held_worst_in[0]);
    $display("FIGURE held_class_output_beats_per_cycle %0.4f", held_worst_out[0]);
    $display("FIGURE held_class_offered_beats_per_cycle %0.4f", held_worst_offered[0]);
    $display("FIGURE held_class_one_beat_input_beats_per_cycle %0.4f", held_worst_in[1]);
    $display("FIGURE held_class_one_beat_output_beats_per_cycle %0.4f", held_worst_out[1]);
    $display("FIGURE held_class_one_beat_offered_beats_per_cycle %0.4f", held_worst_offered[1]);
    foreach (held_failures[k]) $display("held: %s", held_failures[k]);
    bench::check(held_failures.size() == 0,
                 $sformatf("held class: %0d checks of 128 to 320 byte trials failed, listed above", held_failures.size()));
  endtask

  // MSI-X
  task automatic test_msix();
    send_item item;
    logic [63:0] addr;
    int held_class = class_of(2);
    set_pools(32, 512);
    starve_class(held_class);
    power_up(RESET_MIN_NS);
    program_vector(5, stimulus::vector_address(), draw::word(), 1'b0);
    program_vector(6, stimulus::vector_address(), draw::word(), 1'b0);
    for (int v = 0; v < 8; v++) expect_vector(v);

    // held vector rewritten
    item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
    send(item);
    send(stimulus::interrupt_write(1, 5));
    wait_accepted(writes_accepted + 2, 500, "held interrupt");
    wait_cycles(200);
    bench::check(release_tlps_total == 0, "interrupt left ahead of an earlier data write");
    program_vector(5, stimulus::vector_address(), draw::word(), 1'b0);
    wait_cycles(50);
    give_write_credits(item);
    drain(1000, "rewritten vector");
    bench::check(release_tlps_total == 1, "rewritten interrupt not sent once");

    // held vector masked: the completion behind it goes on
    item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
    send(item);
    send(stimulus::interrupt_write(1, 5));
    send(stimulus::completion_write(1, 8));
    wait_accepted(writes_accepted + 3, 500, "masked interrupt");
    wait_cycles(200);
    apb_write(REG_MSIX + 13'd16 * 5 + 13'd12, 32'h1);
    wait_cycles(50);
    give_write_credits(item);
    drain(1000, "masked interrupt");
    bench::check(release_tlps_total == 2, "completion behind a masked interrupt not sent");
    apb_expect(REG_PBA, 32'h20, 32'hFFFF_FFFF);

    // unmasking sends one interrupt from the pending bit
    apb_write(REG_MSIX + 13'd16 * 5 + 13'd12, 32'h0);
    drain(500, "pending interrupt");
    wait_cycles(300);
    bench::check(pending_tlps_total == 1, $sformatf("%0d interrupts sent from the pending bit", pending_tlps_total));
    apb_expect(REG_PBA, 32'h0, 32'hFFFF_FFFF);

    // masked and unmasked again while held
    item = stimulus::aligned_write(tc_in_class(held_class), 2, 1'b0);
    send(item);
    send(stimulus::interrupt_write(4, 5));
    wait_accepted(writes_accepted + 2, 500, "mask and unmask");
    wait_cycles(100);
    apb_write(REG_MSIX + 13'd16 * 5 + 13'd12, 32'h1);
    wait_cycles(50);
    apb_write(REG_MSIX + 13'd16 * 5 + 13'd12, 32'h0);
    wait_cycles(50);
    give_write_credits(item);
    drain(1000, "mask and unmask");
    bench::check(release_tlps_total == 3 && pending_tlps_total == 1, "interrupt masked and unmasked while held not sent once");

    // a pending interrupt that waits behind a released completion takes the rewritten vector
    program_vector(9, stimulus::vector_address(), draw::word(), 1'b1);
    send(stimulus::interrupt_write(1, 9));
    drain(1000, "interrupt on a masked vector");
    item = stimulus::completion_write(tc_in_class(held_class), 16);
    item.addr[5:0] = 6'd2;
    send(item);
    wait_accepted(writes_accepted + 1, 500, "completion without credits");
    wait_cycles(100);
    apb_write(REG_MSIX + 13'd16 * 9 + 13'd12, 32'h0);
    program_vector(9, stimulus::vector_address(), draw::word(), 1'b0);
    wait_cycles(50);
    give_credits(held_class, 1, 2);
    drain(1000, "pending interrupt behind a completion");

    // a held interrupt behind a held completion takes the rewritten vector
    item = stimulus::aligned_write(tc_in_class(held_class), 3, 1'b1);
    send(item);
    send(stimulus::completion_write(open_tc(6, 1), 16));
    send(stimulus::interrupt_write(open_tc(6, 1), 6));
    wait_accepted(writes_accepted + 3, 500, "interrupt behind completion");
    wait_cycles(100);
    program_vector(6, stimulus::vector_address(), draw::word(), 1'b0);
    give_write_credits(item);
    drain(1000, "interrupt behind completion");

    // interrupts on masked vectors in every PBA word
    for (int k = 0; k < 8; k++) begin
      int vector = 32 * k + draw::range(0, 31);
      if (vector == 5 || vector == 6) vector = vector + 2;
      program_vector(vector, stimulus::vector_address(), draw::word(), 1'b1);
      send(stimulus::interrupt_write(k % 2 == 0 ? 1 : 4, vector));
      send(stimulus::interrupt_write(0, vector));
    end
    drain(2000, "masked vectors");
    for (int k = 0; k < 8; k++) begin
      logic [31:0] expected = '0;
      for (int bit_number = 0; bit_number < 32; bit_number++) expected[bit_number] = pending_bit[32 * k + bit_number];
      apb_expect(REG_PBA + 13'(4 * k), expected, 32'hFFFF_FFFF);
    end
    for (int v = 0; v < TABLE_ENTRIES; v++) begin
      if (pending_bit[v]) apb_write(REG_MSIX + 13'(16 * v + 12), 32'h0);
    end
    drain(2000, "pending interrupts");
    bench::check(pending_tlps_total == 10, $sformatf("%0d interrupts sent from pending bits, expected 10", pending_tlps_total));

    // interrupt lanes at every word offset of a beat
    for (int k = 0; k < 16; k++) begin
      addr = stimulus::vector_address();
      addr[5:2] = 4'(k);
      program_vector(20 + k, addr, draw::word(), 1'b0);
      send(stimulus::interrupt_write(open_tc(k % 8, 0), 20 + k));
    end
    drain(2000, "interrupt lanes");
    for (int v = 20; v < 36; v++) expect_vector(v);

    // a vector rewritten while the engine reads it for an interrupt that has just
    // reached the head, the interrupt arriving from 20 cycles before the APB write
    // to 70 after it, and released once the write has completed
    program_vector(11, stimulus::vector_address(), draw::word(), 1'b0);
    for (int word = 0; word < 3; word++) begin
      for (int offset = -20; offset <= 70; offset += (word == 0) ? 1 : 3) begin
        logic [63:0] value = stimulus::vector_address();
        longint target = writes_accepted + 2;
        item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
        send(item);
        wait_accepted(target - 1, 500, "data write ahead of the interrupt");
        fork
          begin
            if (offset < 0) wait_cycles(-offset);
            apb_write(REG_MSIX + 13'(16 * 11 + 4 * word), (word == 1) ? value[63:32] : value[31:0]);
          end
          begin
            if (offset >= 0) begin
              while (!apb_busy) @(posedge clk);
              wait_cycles(offset);
            end
            send(stimulus::interrupt_write(open_tc(1, 0), 11));
          end
        join
        wait_accepted(target, 500, "interrupt behind the data write");
        give_write_credits(item);
        drain(1000, $sformatf("vector word %0d rewritten %0d cycles before the interrupt came", word, offset));
      end
    end
    expect_vector(11);

    after_release(1'b1);
    after_release(1'b0);
    unmask_race();
    unmask_without_credits();
    every_vector_pending();
  endtask

  // Every vector goes through its pending bit once, since the pending and mask
  // logic has a path of its own for each vector. With vector 0 alone unmasked,
  // one interrupt leaves and a completion is not held up by the others.
  task automatic every_vector_pending();
    longint pending_base;
    longint release_base;
    for (int v = 0; v < TABLE_ENTRIES; v++) begin
      if (!table_mask[v]) apb_write(REG_MSIX + 13'(16 * v + 12), 32'h1);
      send(stimulus::interrupt_write(1, v));
    end
    drain(20000, "an interrupt on every masked vector");
    for (int k = 0; k < 8; k++) apb_expect(REG_PBA + 13'(4 * k), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    pending_base = pending_tlps_total;
    release_base = release_tlps_total;
    apb_write(REG_MSIX + 13'd12, 32'h0);
    send(stimulus::completion_write(1, 8));
    drain(2000, "a completion behind 255 masked pending vectors");
    wait_cycles(100);
    bench::check(pending_tlps_total == pending_base + 1 && release_tlps_total == release_base + 1,
                 $sformatf("vector 0 unmasked: %0d interrupts and %0d completions sent, expected 1 and 1",
                           pending_tlps_total - pending_base, release_tlps_total - release_base));
    apb_expect(REG_PBA, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
    for (int v = 1; v < TABLE_ENTRIES; v++) apb_write(REG_MSIX + 13'(16 * v + 12), 32'h0);
    drain(5000, "every vector unmasked");
    wait_cycles(200);
    bench::check(pending_tlps_total == pending_base + TABLE_ENTRIES,
                 $sformatf("%0d interrupts from %0d pending vectors", pending_tlps_total - pending_base, TABLE_ENTRIES));
    for (int k = 0; k < 8; k++) apb_expect(REG_PBA + 13'(4 * k), 32'h0, 32'hFFFF_FFFF);
  endtask

  // A masked vector's interrupt falls due while a write clearing the mask takes
  // effect in the core. The data write ahead of it gets its credits from 15 core
  // cycles before the start of the APB write to 45 after it, which moves the
  // release across the cycle in which the write lands.
  localparam int UNMASK_RACE_FIRST = -15;
  localparam int UNMASK_RACE_LAST = 45;

  task automatic unmask_race();
    int vector = 14;
    int held_class = class_of(2);
    int direct = 0;
    int through_pending = 0;
    int first_direct = UNMASK_RACE_LAST + 1;
    int last_pending = UNMASK_RACE_FIRST - 1;
    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b1);
    for (int offset = UNMASK_RACE_FIRST; offset <= UNMASK_RACE_LAST; offset++) begin
      send_item item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
      longint release_base = release_tlps_total;
      longint pending_base = pending_tlps_total;
      longint sent;
      int ph;
      int pd;
      send(item);
      send(stimulus::interrupt_write(1, vector));
      wait_accepted(writes_accepted + 2, 500, "masked interrupt behind a data write");
      wait_cycles(30);
      stimulus::write_credits(item, ph, pd);
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h0);
        end
        begin
          if (offset >= 0) begin
            while (!apb_busy) @(posedge clk);
            wait_cycles(offset);
          end
          give_exact(held_class, ph, pd);
        end
      join
      drain(1000, $sformatf("credits %0d cycles after the unmask started", offset));
      wait_cycles(100);
      sent = (release_tlps_total - release_base) + (pending_tlps_total - pending_base);
      bench::check(sent == 1, $sformatf("credits %0d cycles after the unmask started: %0d interrupts sent", offset, sent));
      if (pending_tlps_total > pending_base) begin
        through_pending++;
        last_pending = offset;
      end else if (release_tlps_total > release_base) begin
        direct++;
        if (first_direct > UNMASK_RACE_LAST) first_direct = offset;
      end
      apb_expect(REG_PBA + 13'(4 * (vector / 32)), 32'h0, 32'(1 << (vector % 32)));
      apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h1);
    end
    $display("unmask race: %0d interrupts through the pending bit (last at offset %0d), %0d direct (first at %0d)",
             through_pending, last_pending, direct, first_direct);
    bench::check(through_pending > 0 && direct > 0, "unmask race: the sweep did not reach both sides of the release");
  endtask

  // Takes every header credit that a class holds, with its returns held
  task automatic empty_class(input int traffic);
    int count;
    hold_returns[traffic] = 1'b1;
    drain(1000, "before emptying a class");
    while (fc_busy) @(posedge clk);
    count = balance_ph(traffic);
    for (int k = 0; k < count; k++) send(stimulus::aligned_write(tc_in_class(traffic), 1, 1'b0));
    drain(2000, "emptying a class");
    bench::check(balance_ph(traffic) == 0, $sformatf("class %0d still holds %0d header credits", traffic,
                                                      balance_ph(traffic)));
  endtask

  // Two vectors are left pending and unmasked while class 0 has no credits. Both
  // writes complete at once, both bits stay set until the grants, and once the
  // credits come back each vector sends one interrupt.
  localparam int TABLE_ACCESS_WAITS = 64;

  task automatic unmask_without_credits();
    int vectors[2] = '{17, 49};
    longint pending_base;
    foreach (vectors[k]) begin
      program_vector(vectors[k], stimulus::vector_address(), draw::word(), 1'b1);
      send(stimulus::interrupt_write(1, vectors[k]));
    end
    drain(1000, "two masked interrupts");
    foreach (vectors[k]) begin
      bench::check(pending_bit[vectors[k]], $sformatf("vector %0d not left pending", vectors[k]));
      apb_expect(REG_PBA + 13'(4 * (vectors[k] / 32)), 32'(1 << (vectors[k] % 32)), 32'(1 << (vectors[k] % 32)));
    end
    empty_class(0);
    pending_base = pending_tlps_total;
    foreach (vectors[k]) begin
      apb_write(REG_MSIX + 13'(16 * vectors[k] + 12), 32'h0);
      bench::check(!apb_aborted && apb_waits <= TABLE_ACCESS_WAITS,
                   $sformatf("unmask of vector %0d without class 0 credits took %0d wait states", vectors[k], apb_waits));
    end
    wait_cycles(300);
    bench::check(pending_tlps_total == pending_base, "pending interrupt left without class 0 credits");
    foreach (vectors[k])
      apb_expect(REG_PBA + 13'(4 * (vectors[k] / 32)), 32'(1 << (vectors[k] % 32)), 32'(1 << (vectors[k] % 32)));
    hold_returns[0] = 1'b0;
    drain(2000, "pending interrupts after the credits came back");
    wait_cycles(200);
    bench::check(pending_tlps_total == pending_base + 2,
                 $sformatf("%0d interrupts from two pending vectors, expected 2", pending_tlps_total - pending_base));
    foreach (vectors[k]) apb_expect(REG_PBA + 13'(4 * (vectors[k] / 32)), 32'h0, 32'(1 << (vectors[k] % 32)));
  endtask

  // An interrupt is released while its class has no credits, then software masks
  // its vector or gives it a new address before the credits come.
  task automatic after_release(input bit mask);
    send_item item;
    longint release_base;
    longint pending_base;
    int ph;
    int pd;
    int held_class = class_of(2);
    int vector = mask ? 12 : 13;
    string what = mask ? "masked after its release" : "rewritten after its release";
    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
    item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
    send(item);
    send(stimulus::interrupt_write(tc_in_class(held_class), vector));
    wait_accepted(writes_accepted + 2, 500, what);
    release_base = release_tlps_total;
    pending_base = pending_tlps_total;
    stimulus::write_credits(item, ph, pd);
    give_exact(held_class, ph, pd);
    wait_cycles(100);
    bench::check(unretired.num() == 0, {what, ": data write not retired"});
    if (mask) apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h1);
    else program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
    wait_cycles(50);
    give_credits(held_class, 1, 2);
    if (!mask) begin
      drain(1000, what);
      bench::check(release_tlps_total == release_base + 1, {what, ": interrupt not sent once"});
      return;
    end
    wait_cycles(300);
    bench::check(release_tlps_total == release_base, {what, ": interrupt sent"});
    apb_expect(REG_PBA + 13'(4 * (vector / 32)), 32'(1 << (vector % 32)), 32'(1 << (vector % 32)));
    apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h0);
    drain(1000, what);
    wait_cycles(200);
    bench::check(pending_tlps_total == pending_base + 1 && release_tlps_total == release_base,
                 $sformatf("%s: %0d interrupts from the pending bit and %0d released, expected 1 and 0", what,
                           pending_tlps_total - pending_base, release_tlps_total - release_base));
    apb_expect(REG_PBA + 13'(4 * (vector / 32)), 32'h0, 32'(1 << (vector % 32)));
  endtask

  // CONDITION COUNTS
  // A check guarded by a condition tests nothing until the condition arises, so the sweeps
  // count it for each such check and report one that never arose as not run.
  int condition_count[string];

  function automatic void count_condition(input string check_name, input bit arose);
    if (!condition_count.exists(check_name)) condition_count[check_name] = 0;
    if (arose) condition_count[check_name]++;
  endfunction

  function automatic void report_conditions();
    foreach (condition_count[check_name])
      if (condition_count[check_name] > 0)
        $display("sweep check %s: condition arose %0d times at %0.3f ns", check_name, condition_count[check_name],
                 period_ns);
      else
        $display("sweep check %s: not run at %0.3f ns, its condition never arose", check_name, period_ns);
    condition_count.delete();
  endfunction

  // TABLE SWEEP
  // The address and data words of a vector are rewritten one after another while an interrupt
  // for it is released, and the release moves one core cycle at a time from before the first
  // write lands to after the last. Every offset must send exactly one TLP. The grant takes the
  // entry at one instant, so the TLP shows it after none, some or all of the writes in their
  // order, and a word whose write completed before the interrupt could be granted must be new.
  localparam int SWEEP_QUEUE = 0;     // released from the queue as the data write ahead retires
  localparam int SWEEP_PENDING = 1;   // sent from its pending bit once class 0 gets credits
  localparam int SWEEP_BLOCKED = 2;   // sent from its pending bit after a completion that waited
  localparam int SWEEP_FIRST = -10;
  localparam int SWEEP_MARGIN = 10;   // core cycles past the end of the third write

  realtime race_start[3];
  realtime race_end[3];

  function automatic string sweep_name(int mode);
    case (mode)
      SWEEP_QUEUE: return "released from the queue";
      SWEEP_PENDING: return "sent from its pending bit";
      default: return "sent from its pending bit after a completion";
    endcase
  endfunction

  task automatic race_writes(input int vector);
    for (int word = 0; word < 3; word++) begin
      logic [31:0] value = draw::word();
      race_new[word] = (word == 0) ? {value[31:2], 2'b00} : value;
      fork
        apb_write(REG_MSIX + 13'(16 * vector + 4 * word), value);
        begin
          wait (apb_busy);
          race_start[word] = $realtime;
        end
      join
      race_end[word] = $realtime;
    end
  endtask

  // Leaves the vector masked with its pending bit set
  task automatic leave_pending(input int vector);
    apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h1);
    send(stimulus::interrupt_write(1, vector));
    drain(1000, "interrupt dropped to its pending bit");
    bench::check(pending_bit[vector], $sformatf("vector %0d not left pending", vector));
  endtask

  task automatic sweep_trial(input int mode, input int offset, input int vector, output logic [2:0] fresh);
    send_item item;
    int ph = 1;
    int pd = 2;
    int held_class = class_of(2);
    int trigger_class = held_class;
    realtime due;
    string what = $sformatf("table sweep, interrupt %s, offset %0d", sweep_name(mode), offset);
    race_vector = vector;
    race_tlps = 0;
    for (int word = 0; word < 3; word++) begin
      race_old[word] = table_word(vector, word);
      race_new[word] = race_old[word];
    end

    // interrupt ready to be released once the trigger class gets its credits
    case (mode)
      SWEEP_QUEUE: begin
        item = stimulus::aligned_write(tc_in_class(held_class), 1, 1'b0);
        send(item);
        send(stimulus::interrupt_write(1, vector));
        wait_accepted(writes_accepted + 2, 500, what);
        stimulus::write_credits(item, ph, pd);
      end
      SWEEP_PENDING: begin
        trigger_class = 0;
        apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h0);
      end
      default: begin
        item = stimulus::completion_write(tc_in_class(held_class), 16);
        item.addr[5:0] = 6'd2;
        send(item);
        wait_accepted(writes_accepted + 1, 500, what);
        give_exact(0, 1, 2);
        wait_cycles(30);
        due = $realtime;
        apb_write(REG_MSIX + 13'(16 * vector + 12), 32'h0);
      end
    endcase
    wait_cycles(30);

    fork
      begin
        if (offset < 0) wait_cycles(-offset);
        race_writes(vector);
      end
      begin
        if (offset >= 0) begin
          while (!apb_busy) @(posedge clk);
          wait_cycles(offset);
        end
        give_exact(trigger_class, ph, pd);
      end
    join
    drain(2000, what);
    wait_cycles(50);

    // The earliest grant that the ports show: the retirement of the data write ahead, the
    // credits of class 0, or else the unmask
    if (mode == SWEEP_QUEUE) due = race_due;
    if (mode == SWEEP_PENDING) due = return_time[0];
    fresh = '0;
    bench::check(race_tlps == 1, $sformatf("%s: %0d interrupt TLPs", what, race_tlps));
    if (race_tlps == 1) begin
      for (int word = 0; word < 3; word++) fresh[word] = (race_shown[word] == race_new[word]);
      bench::check(fresh == 3'b000 || fresh == 3'b001 || fresh == 3'b011 || fresh == 3'b111,
                   $sformatf("%s: new words %b are not the first writes in order", what, fresh));
      for (int word = 0; word < 3; word++) begin
        count_condition($sformatf("table sweep, interrupt %s: word %0d new once written before the grant was due",
                                  sweep_name(mode), word), race_end[word] < due);
        bench::check(fresh[word] || race_end[word] >= due,
                     $sformatf("%s: word %0d is old, though its write completed %0.1f ns before the interrupt was due",
                               what, word, due - race_end[word]));
      end
    end
    race_vector = -1;
    if (mode != SWEEP_QUEUE) leave_pending(vector);
  endtask

  task automatic test_table_sweep();
    int vector = 11;
    int sweep_last = SWEEP_FIRST;
    set_pools(32, 512);
    starve_class(class_of(2));
    starve_class(0);
    power_up(RESET_MIN_NS);
    program_vector(vector, stimulus::vector_address(), draw::word(), 1'b0);
    for (int mode = SWEEP_QUEUE; mode <= SWEEP_BLOCKED; mode++) begin
      string outcomes = "";
      int seen[4] = '{0, 0, 0, 0};
      logic [2:0] fresh;
      if (mode == SWEEP_PENDING) leave_pending(vector);
      for (int offset = SWEEP_FIRST; offset <= sweep_last; offset++) begin
        int count;
        sweep_trial(mode, offset, vector, fresh);
        // The writes run on pclk, so their length in core cycles follows the clock ratio. The first
        // trial times them, and the sweep ends SWEEP_MARGIN cycles after the third one completes.
        if (sweep_last == SWEEP_FIRST) begin
          sweep_last = int'($ceil((race_end[2] - race_start[0]) / period_ns)) + SWEEP_MARGIN;
          $display("table sweep: the three writes take %0.1f ns, %0d core cycles at %0.3f ns", race_end[2] - race_start[0],
                   sweep_last - SWEEP_MARGIN, period_ns);
        end
        count = fresh[0] + fresh[1] + fresh[2];
        seen[count]++;
        outcomes = {outcomes, $sformatf("%0d", count)};
      end
      $display("table sweep, interrupt %s, offsets %0d to %0d, new words: %s", sweep_name(mode), SWEEP_FIRST, sweep_last,
               outcomes);
      $display("table sweep, interrupt %s: %0d offsets with the old entry, %0d and %0d with one and two new words, %0d with the new entry",
               sweep_name(mode), seen[0], seen[1], seen[2], seen[3]);
      bench::check(outcomes[0] == "0" && outcomes[outcomes.len() - 1] == "3" && seen[1] > 0 && seen[2] > 0,
                   $sformatf("table sweep, interrupt %s: the sweep did not cross every write", sweep_name(mode)));
    end
    report_conditions();
  endtask

  // FULL
  // Window memories are shared out by class number, so a class owns one or two of them.
  localparam int WINDOW_MEMORIES = 8;
  localparam int WINDOW_LINES = 256;
  localparam int WINDOW_MARGIN = 8;

  function automatic int window_size(int traffic);
    return WINDOW_LINES * ((traffic < WINDOW_MEMORIES - num_classes) ? 2 : 1);
  endfunction

  function automatic int window_room(int traffic);
    return window_size(traffic) - WINDOW_MARGIN;
  endfunction

  task automatic test_full();
    send_item item;
    send_item big;
    send_item holders[$];
    bit stalled;
    longint start_count;
    longint taken;
    longint base;
    int first_class = class_of(2);
    int second_class = class_of(5);
    set_pools(32, 512);
    starve_class(first_class);
    starve_class(second_class);
    power_up(RESET_MIN_NS);

    // completion queue full
    item = stimulus::aligned_write(tc_in_class(first_class), 1, 1'b0);
    send(item);
    start_count = writes_accepted;
    for (int k = 0; k < 300; k++) send(stimulus::completion_write(open_tc(k % 8, 1), draw::range(4, 16)));
    wait_stall(500, 3000, stalled);
    $display("completion queue: input stalled %b after %0d completions", stalled, writes_accepted - start_count - 1);
    bench::check(stalled, "input never stalled with 300 completions behind a held data write");
    bench::check(release_tlps_total == 0, "completion left ahead of a held data write");
    give_write_credits(item);
    drain(5000, "completion queue full");
    bench::check(release_tlps_total == 300, $sformatf("completion queue full: %0d of 300 completions sent", release_tlps_total));

    // window full of one class
    start_count = writes_accepted;
    holders.delete();
    for (int k = 0; k < 600; k++) begin
      item = stimulus::aligned_write(tc_in_class(first_class), 1, 1'b0);
      holders.push_back(item);
      send(item);
    end
    wait_stall(500, 3000, stalled);
    taken = writes_accepted - start_count;
    $display("class window: input stalled %b after %0d writes", stalled, taken);
    bench::check(stalled, "input never stalled with 600 writes of a class without credits");
    bench::check(taken > window_room(first_class) && taken <= window_size(first_class) + 2,
                 $sformatf("class window of %0d entries took %0d writes", window_size(first_class), taken));
    base = class_tlps[first_class];
    hold_returns[first_class] = 1'b0;
    give_credits(first_class, 32, 512);
    drain(5000, "window full");
    bench::check(class_tlps[first_class] == base + 600,
                 $sformatf("window full: %0d of 600 writes sent", class_tlps[first_class] - base));

    // a write whose later beats cannot enter
    holders.delete();
    for (int k = 0; k < 110; k++) begin
      item = stimulus::aligned_write(tc_in_class(second_class), 4, 1'b0);
      holders.push_back(item);
      send(item);
    end
    big = stimulus::aligned_write(open_tc(6, 7), 256, 1'b0);
    big.len = 16383;
    send(big);
    send(stimulus::completion_write(int'(big.tc), 16));
    wait_stall(500, 3000, stalled);
    bench::check(stalled, "input never stalled with the buffer full");
    bench::check(in_open && in_write.kind == KIND_DATA && in_write.tc == big.tc,
          "the long write was not cut off at the input");
    $display("long write: %0d of 256 beats in when the input stalled, %0d TLPs out", in_beat, class_tlps[class_of(int'(big.tc))]);
    foreach (holders[k]) give_write_credits(holders[k]);
    drain(5000, "long write");

    // the buffer and the input skid hold 512 and 2 beats of a class without
    // credits, after every refill
    for (int fill = 0; fill < 3; fill++) begin
      longint in_start = in_beats_total;
      bench::check(balance_ph(second_class) == 0 && balance_pd(second_class) == 0, "class to fill the buffer holds credits");
      holders.delete();
      for (int k = 0; k < 2 * BANK_LINES / 4 + 4; k++) begin
        item = stimulus::aligned_write(tc_in_class(second_class), 4, 1'b0);
        holders.push_back(item);
        send(item);
      end
      wait_stall(200, 3000, stalled);
      bench::check(stalled && in_beats_total - in_start == 2 * BANK_LINES + 2,
                   $sformatf("buffer fill %0d: input took %0d beats without credits, expected %0d", fill,
                             in_beats_total - in_start, 2 * BANK_LINES + 2));
      foreach (holders[k]) give_write_credits(holders[k]);
      drain(5000, "buffer fill");
    end

    // a beat that comes late, with the input idle around it
    item = stimulus::aligned_write(open_tc(7, 7), 5, 1'b0);
    item.late_beat = 3;
    item.late_cycles = 400;
    send(item);
    send(stimulus::completion_write(open_tc(0, 0), 4));
    drain(2000, "late beat");

    // bubbles inside long writes
    bubble_percent = 50;
    for (int k = 0; k < 6; k++) send(stimulus::aligned_write(open_tc(k, 0), draw::range(20, 60), 1'b1));
    drain(5000, "bubbles");
    bubble_percent = 0;
  endtask

  // RESETS
  task automatic small_traffic(input string what);
    send(stimulus::aligned_write(draw::range(0, 7), draw::range(1, 3), 1'b1));
    send(stimulus::completion_write(draw::range(0, 7), draw::range(4, 16)));
    drain(1500, what);
  endtask

  task automatic check_registers_default(input string what);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_CONFIG, 32'(num_classes), 32'h0000_000F);
    for (int c = 0; c < MAX_CLASSES; c++)
      apb_expect(REG_WEIGHT + 13'(4 * c), (c < num_classes) ? 32'(WEIGHT_DEFAULT) : 32'h0, 32'hFF);
    apb_expect(REG_SENSOR_LIMIT, SENSOR_LIMIT_DEFAULT, 32'h00FF_03FF);
    apb_expect(REG_SENSOR_CTRL, SENSOR_CTRL_DEFAULT, 32'h1);
    apb_expect(REG_ALARM, 32'h0, 32'h3);
    apb_expect(REG_STATUS, status_expected(), 32'h3);
    bench::check(sensor_alarm === 1'b0, {what, ": sensor_alarm high after presetn"});
  endtask

  // Two classes, those of TC 5 and TC 6, are backlogged behind a stopped transmit port, then drained.
  // Their beats are counted until one class has sent all of its writes. The backlog must fit in the
  // buffer while the port is stopped, so the tests use small weights (12 and 4 beats): the count then
  // spans about ten rounds, and a round more or less at its end stays within the bounds.
  task automatic weighted_shares(input string what, input int first_weight, input int second_weight);
    int first_class = class_of(5);
    int second_class = class_of(6);
    longint base_first;
    longint base_second;
    longint first;
    longint second;
    ready_mode = READY_LOW;
    for (int k = 0; k < 30; k++) begin
      send(stimulus::aligned_write(tc_in_class(first_class), 4, 1'b0));
      send(stimulus::aligned_write(tc_in_class(second_class), 4, 1'b0));
    end
    wait_accepted(writes_accepted + 60, 3000, what);
    base_first = class_beats[first_class];
    base_second = class_beats[second_class];
    ready_mode = READY_ALWAYS;
    while (data_queue[first_class].size() > 0 && data_queue[second_class].size() > 0) @(posedge clk);
    first = class_beats[first_class] - base_first;
    second = class_beats[second_class] - base_second;
    $display("%s: %0d and %0d beats for weights %0d and %0d", what, first, second, first_weight, second_weight);
    if (first_weight == second_weight)
      bench::check(2 * first >= second && 2 * second >= first,
                   $sformatf("%s: equal weights gave %0d and %0d beats", what, first, second));
    else
      bench::check(first >= 2 * second && 2 * first <= 9 * second,
                   $sformatf("%s: weights %0d and %0d gave %0d and %0d beats", what, first_weight, second_weight,
                             first, second));
    drain(3000, what);
  endtask

  // A table access and a reset of one domain, the reset starting a number of
  // core cycles after the access starts (before it, when the number is negative).
  task automatic sweep_access(input bit core, input int offset, input int vector);
    logic [31:0] data;
    bit slverr;
    bit write = (offset % 2 == 0);
    logic [12:0] addr = REG_MSIX + 13'(16 * vector + 8);
    fork
      begin
        if (offset < 0) repeat (1 - offset) @(posedge clk);
        if (write) apb_write(addr, draw::word());
        else apb_read(addr, data, slverr);
      end
      begin
        // The reset falls 0.3 core periods after a clk edge, never on one, also when it leads the access
        if (offset >= 0) begin
          while (!apb_busy) @(posedge clk);
          repeat (offset) @(posedge clk);
        end else begin
          @(posedge clk);
        end
        #(0.3 * period_ns);
        if (core) rst_n = 1'b0;
        else presetn = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
  endtask

  task automatic test_reset();
    logic [31:0] data;
    bit slverr;
    int access_cycles;
    int sweep_end;
    set_pools(32, 512);
    return_delay_min = 8;
    return_delay_max = 40;
    send(stimulus::aligned_write(1, 2, 1'b0));
    power_up(RESET_MIN_NS);
    wait_cycles(2);
    bench::check(first_fc_transfer, "credits not taken in the first fc_ready cycle after power-up");
    bench::check(first_ready_transfer, "write not taken in the first pkt_ready cycle after power-up");
    check_registers_default("power-up");
    small_traffic("power-up");

    // core reset alone in mid-traffic and mid-TLP
    for (int round = 0; round < 4; round++) begin
      stream_mode = STREAM_MIXED;
      stream_completion_percent = 15;
      stream_interrupt_percent = 0;
      stream_reserved_percent = 0;
      stream_glitch_percent = 0;
      stream_huge_percent = 0;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      stream_on = 1'b1;
      wait_cycles(draw::range(300, 800));
      for (int k = 0; k < 200 && !(out_open && out_beat > 0 && round % 2 == 0); k++) @(posedge clk);
      for (int k = 0; k < 200 && !(in_open && round % 2 == 1); k++) @(posedge clk);
      core_reset(RESET_MIN_NS);
      wait_ready(TABLE_INIT_CYCLES + 200);
      wait_cycles(2);
      bench::check(first_ready_transfer, "write not taken in the first pkt_ready cycle after a core reset");
      bench::check(first_fc_transfer, "credits not taken in the first fc_ready cycle after a core reset");
      wait_cycles(1000);
      stream_on = 1'b0;
      ready_mode = READY_ALWAYS;
      drain(5000, "core reset in traffic");
    end
    apb_expect(REG_STATUS, 32'h0, 32'h100);

    // table access with the core in reset, then in the first cycles after it
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_read(REG_MSIX + 13'd8, data, slverr);
    apb_expect(REG_STATUS, 32'h100, 32'h100);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    expect_vector(0);
    wait_ready(TABLE_INIT_CYCLES + 200);
    small_traffic("after core reset");

    // APB reset alone in mid-traffic keeps the core's weights
    apb_write(REG_WEIGHT + 13'(4 * class_of(5)), 32'd12);
    apb_write(REG_WEIGHT + 13'(4 * class_of(6)), 32'd4);
    apb_write(REG_SENSOR_LIMIT, 32'h0011_0111);
    wait_cycles(500);
    weighted_shares("weights before presetn", 12, 4);
    stream_mode = STREAM_MIXED;
    ready_mode = READY_RANDOM;
    stream_on = 1'b1;
    wait_cycles(500);
    fork
      apb_expect(REG_MSIX + 13'd8, 32'h0, 32'h0);
      begin
        wait_cycles(20);
        apb_reset(RESET_MIN_NS);
      end
    join
    bench::check(apb_aborted || apb_waits < 20, "table access ended across presetn");
    check_registers_default("presetn in traffic");
    wait_cycles(500);
    stream_on = 1'b0;
    ready_mode = READY_ALWAYS;
    drain(5000, "presetn in traffic");
    weighted_shares("weights kept across presetn", 12, 4);

    // core reset alone takes the weights again from the registers
    core_reset(RESET_MIN_NS);
    wait_ready(TABLE_INIT_CYCLES + 200);
    wait_cycles(300);
    weighted_shares("weights after core reset", 16, 16);

    // both resets together, and overlapping
    stream_mode = STREAM_MIXED;
    stream_on = 1'b1;
    wait_cycles(400);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    wait_ready(TABLE_INIT_CYCLES + 200);
    wait_cycles(400);
    fork
      apb_reset(RESET_MIN_NS);
      begin
        wait_cycles(25);
        core_reset(RESET_MIN_NS);
      end
    join
    apb_expect(REG_STATUS, 32'h0, 32'h3);
    wait_ready(TABLE_INIT_CYCLES + 200);
    wait_cycles(300);
    stream_on = 1'b0;
    drain(5000, "both resets");
    check_registers_default("both resets");
    small_traffic("both resets");

    // each reset in each cycle of a table access
    apb_read(REG_MSIX + 13'd16 * 7 + 13'd8, data, slverr);
    access_cycles = apb_waits + 2;
    sweep_end = pclk_span(access_cycles + 3);
    $display("table access takes %0d APB cycles; sweeping resets over %0d core cycles", access_cycles, sweep_end);
    for (int offset = -60; offset <= sweep_end; offset += 3) begin
      sweep_access(1'b1, offset, 7);
      wait_ready(TABLE_INIT_CYCLES + 200);
      expect_vector(7);
      small_traffic("core reset sweep");
    end
    for (int offset = -60; offset <= sweep_end; offset += (offset < 0) ? 3 : 2) begin
      if (show_apb) $display("%0d APB reset sweep offset %0d", cycle, offset);
      sweep_access(1'b0, offset, 7);
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      expect_vector(7);
    end
    small_traffic("APB reset sweep");

    // APB reset while a table access waits for the table initialisation
    fork
      core_reset(RESET_MIN_NS);
      begin
        logic [31:0] data;
        bit slverr;
        while (rst_n === 1'b1) @(posedge clk);
        while (rst_n !== 1'b1) @(posedge clk);
        repeat (RESET_CROSSING_CYCLES + 20) @(posedge clk);
        fork
          apb_read(REG_MSIX + 13'd16 * 7 + 13'd8, data, slverr);
          begin
            repeat (60) @(posedge clk);
            apb_reset(RESET_MIN_NS);
          end
        join
      end
    join
    wait_ready(TABLE_INIT_CYCLES + 200);
    expect_vector(7);
    small_traffic("APB reset in a waiting table access");

    // a read that waits for the table initialisation is cut by an APB reset, and a
    // write to another vector follows at once; it must not change the cut read
    fork
      core_reset(RESET_MIN_NS);
      begin
        logic [31:0] data;
        bit slverr;
        logic [63:0] addr = stimulus::vector_address();
        while (rst_n === 1'b1) @(posedge clk);
        while (rst_n !== 1'b1) @(posedge clk);
        repeat (50) @(posedge clk);
        fork
          apb_read(REG_MSIX + 13'd16 * 7 + 13'd8, data, slverr);
          begin
            while (!apb_busy) @(posedge clk);
            repeat (20) @(posedge clk);
            apb_reset(RESET_MIN_NS);
          end
        join
        bench::check(core_out_cycles < TABLE_INIT_CYCLES - 50, "APB reset ended too late in the table initialisation");
        apb_write(REG_MSIX + 13'd16 * 9, addr[31:0]);
      end
    join
    wait_ready(TABLE_INIT_CYCLES + 200);
    expect_vector(7);
    expect_vector(9);

    // a write that waits for the table initialisation is cut by an APB reset at
    // several points, and an access to another vector follows at once; it must
    // complete with its own data, while the cut write may or may not land
    for (int trial = 0; trial < 6; trial++) begin
      fork
        core_reset(RESET_MIN_NS);
        begin
          logic [12:0] addr = REG_MSIX + 13'(16 * 9 + 4 * (trial % 3));
          logic [31:0] value = draw::word();
          while (rst_n === 1'b1) @(posedge clk);
          while (rst_n !== 1'b1) @(posedge clk);
          repeat (RESET_CROSSING_CYCLES) @(posedge clk);
          fork
            apb_write(REG_MSIX + 13'(16 * 7 + 4 * (trial % 3)), draw::word() | 32'h4);
            begin
              while (!apb_busy) @(posedge clk);
              repeat (5 + 9 * trial) @(posedge clk);
              apb_reset(RESET_MIN_NS);
            end
          join
          bench::check(apb_aborted, $sformatf("cut write %0d: the APB reset did not cut it", trial));
          bench::check(core_out_cycles < TABLE_INIT_CYCLES - 40,
                       $sformatf("cut write %0d: APB reset ended too late in the table initialisation", trial));
          if (trial % 2 == 0) begin
            apb_write(addr, value);
          end else begin
            apb_call(APB_EXPECT_TABLE, addr, '0, '0);
            bench::check(apb_reply_data == '0, $sformatf("cut write %0d: read after it gave %h", trial, apb_reply_data));
          end
          bench::check(!apb_aborted && !apb_reply_error,
                       $sformatf("cut write %0d: the access after it did not complete", trial));
        end
      join
      wait_ready(TABLE_INIT_CYCLES + 200);
      expect_vector(7);
      expect_vector(9);
    end

    // a core reset ends a table access that waits for the table initialisation
    fork
      core_reset(RESET_MIN_NS);
      begin
        logic [31:0] data;
        bit slverr;
        while (rst_n === 1'b1) @(posedge clk);
        while (rst_n !== 1'b1) @(posedge clk);
        repeat (50) @(posedge clk);
        fork
          apb_read(REG_MSIX + 13'd16 * 7 + 13'd4, data, slverr);
          begin
            while (!apb_busy) @(posedge clk);
            repeat (40) @(posedge clk);
            bench::check(core_out_cycles < TABLE_INIT_CYCLES, "core reset came after the table initialisation");
            #(0.3 * period_ns);
            rst_n = 1'b0;
            #(RESET_MIN_NS);
            rst_n = 1'b1;
          end
        join
        bench::check(slverr, "table access cut by a core reset ended without PSLVERR");
      end
    join
    wait_ready(TABLE_INIT_CYCLES + 200);
    expect_vector(7);
    small_traffic("core reset in a waiting table access");

    // scan mode takes each reset straight from its pin
    test_mode = 1'b1;
    fork
      core_reset(RESET_MIN_NS);
      apb_reset(RESET_MIN_NS);
    join
    wait_ready(TABLE_INIT_CYCLES + 200);
    test_mode = 1'b0;
    check_registers_default("scan-mode reset");
    small_traffic("scan-mode reset");
  endtask

  // APB
  task automatic expect_unmapped(input logic [12:0] addr);
    apb_write(addr, 32'hFFFF_FFFF);
    apb_expect(addr, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    power_up(RESET_MIN_NS);
    check_registers_default("reset");
    apb_expect(REG_SENSOR, 32'h0028_012C, 32'h00FF_03FF);
    apb_expect(REG_ID + 13'd3, ID_VALUE, 32'hFFFF_FFFF);

    // read-only registers
    apb_write(REG_ID, 32'h0);
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_CONFIG, 32'(num_classes), 32'hF);

    // read-write registers
    for (int c = 0; c < MAX_CLASSES; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'hFFFF_FF00 | 32'(c * 7 + 1));
    for (int c = 0; c < MAX_CLASSES; c++)
      apb_expect(REG_WEIGHT + 13'(4 * c), (c < num_classes) ? 32'(c * 7 + 1) : 32'h0, 32'hFF);
    apb_write(REG_WEIGHT + 13'd2, 32'd0);
    apb_expect(REG_WEIGHT, 32'h0, 32'hFF);
    apb_write(REG_SENSOR_LIMIT, 32'hFFFF_FFFF);
    apb_expect(REG_SENSOR_LIMIT, 32'h00FF_03FF, 32'h00FF_03FF);
    apb_write(REG_SENSOR_LIMIT, SENSOR_LIMIT_DEFAULT);
    for (int c = 0; c < num_classes; c++) apb_write(REG_WEIGHT + 13'(4 * c), 32'(WEIGHT_DEFAULT));

    // unmapped addresses
    expect_unmapped(13'h00C);
    expect_unmapped(13'h030);
    expect_unmapped(13'h050);
    expect_unmapped(13'h7FC);
    expect_unmapped(13'h820);
    expect_unmapped(13'hFFC);

    // status bits from the core, cleared by writing ones
    send(stimulus::aligned_write(1, 2, 1'b0));
    item_with_seq(16'd5000);
    send(stimulus::make_item(KIND_RESERVED, stimulus::region_address(REGION_DATA), 3, 3'd4, 1'b0));
    drain(1000, "status events");
    wait_cycles(pclk_span(10));
    apb_expect(REG_STATUS, 32'h3, 32'h103);
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h2, 32'h103);
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h0, 32'h103);
    send(stimulus::aligned_write(1, 1, 1'b0));
    drain(1000, "status quiet");
    wait_cycles(pclk_span(10));
    apb_expect(REG_STATUS, 32'h0, 32'h103);

    // two clears back to back, the second while the first crosses to the core
    for (int order = 0; order < 2; order++) begin
      item_with_seq(16'd9000 + 16'(100 * order));
      send(stimulus::make_item(KIND_RESERVED, stimulus::region_address(REGION_DATA), 3, 3'd4, 1'b0));
      drain(1000, "status events");
      wait_cycles(pclk_span(10));
      apb_expect(REG_STATUS, 32'h3, 32'h103);
      apb_write(REG_STATUS, (order == 0) ? 32'h1 : 32'h2);
      apb_write(REG_STATUS, (order == 0) ? 32'h2 : 32'h1);
      repeat (30) @(posedge pclk);
      apb_expect(REG_STATUS, 32'h0, 32'h103);
    end

    // status bits live in the core and survive an APB reset alone, from the first access after it
    item_with_seq(16'd20000);
    drain(1000, "status event before presetn");
    wait_cycles(pclk_span(10));
    apb_expect(REG_STATUS, 32'h1, 32'h103);
    apb_reset(RESET_MIN_NS);
    apb_expect(REG_STATUS, 32'h1, 32'h103);
    check_registers_default("presetn with seq_error set");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h0, 32'h103);

    // MSI-X table and PBA after initialisation
    for (int v = 0; v < TABLE_ENTRIES; v += 51) expect_vector(v);
    expect_vector(255);
    for (int k = 0; k < 8; k++) apb_expect(REG_PBA + 13'(4 * k), 32'h0, 32'hFFFF_FFFF);
    program_vector(77, 64'hFFFF_FFFF_FFFF_FFFF, 32'hA5A5_5A5A, 1'b0);
    expect_vector(77);
    program_vector(78, 64'h0123_4567_89AB_CDEF, 32'h0F0F_F0F0, 1'b1);
    expect_vector(78);
    expect_vector(76);
    expect_vector(79);
    apb_write(REG_PBA, 32'hFFFF_FFFF);
    apb_expect(REG_PBA, 32'h0, 32'hFFFF_FFFF);

    // table access with the core in reset
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(20);
    apb_read(REG_MSIX + 13'd16 * 77, data, slverr);
    bench::check(slverr, "table read with the core in reset ended without PSLVERR");
    apb_write(REG_MSIX + 13'd16 * 77 + 13'd8, 32'h1234_5678);
    apb_read(REG_PBA, data, slverr);
    bench::check(slverr, "PBA read with the core in reset ended without PSLVERR");
    apb_expect(REG_STATUS, 32'h100, 32'h100);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready(TABLE_INIT_CYCLES + 200);
    apb_expect(REG_STATUS, 32'h0, 32'h100);
    expect_vector(77);

    // sensor samples and alarms
    set_temp(10'd500);
    set_droop(8'd70);
    repeat (10) @(posedge pclk);
    apb_expect(REG_SENSOR, 32'h0046_01F4, 32'h00FF_03FF);
    apb_expect(REG_ALARM, 32'h0, 32'h3);
    bench::check(sensor_alarm === 1'b0, "sensor_alarm high below both thresholds");
    apb_write(REG_SENSOR_LIMIT, 32'h0047_01F4);
    repeat (10) @(posedge pclk);
    apb_expect(REG_ALARM, 32'h1, 32'h3);
    bench::check(sensor_alarm === 1'b1, "sensor_alarm low with the temperature at its threshold");
    set_temp(10'd100);
    set_droop(8'd71);
    repeat (10) @(posedge pclk);
    apb_expect(REG_ALARM, 32'h3, 32'h3);
    apb_write(REG_ALARM, 32'h1);
    apb_expect(REG_ALARM, 32'h2, 32'h3);
    set_droop(8'd10);
    repeat (10) @(posedge pclk);
    apb_write(REG_ALARM, 32'h2);
    apb_expect(REG_ALARM, 32'h0, 32'h3);
    repeat (4) @(posedge pclk);
    bench::check(sensor_alarm === 1'b0, "sensor_alarm high after both alarms were cleared");
    apb_write(REG_SENSOR_CTRL, 32'h0);
    apb_expect(REG_SENSOR_CTRL, 32'h0, 32'h1);
    set_temp(10'd1000);
    set_droop(8'd200);
    repeat (10) @(posedge pclk);
    apb_expect(REG_ALARM, 32'h0, 32'h3);
    apb_expect(REG_SENSOR, 32'h000A_0064, 32'h00FF_03FF);
    apb_write(REG_SENSOR_CTRL, 32'h1);
    repeat (10) @(posedge pclk);
    apb_expect(REG_SENSOR, 32'h00C8_03E8, 32'h00FF_03FF);
    apb_expect(REG_ALARM, 32'h3, 32'h3);
    bench::check(sensor_alarm === 1'b1, "sensor_alarm low with both alarms set");
    set_temp(10'd300);
    set_droop(8'd40);
    apb_reset(RESET_MIN_NS);
    apb_expect(REG_ALARM, 32'h0, 32'h3);
    bench::check(sensor_alarm === 1'b0, "sensor_alarm high after presetn");
    check_registers_default("presetn");
  endtask

  function automatic void item_with_seq(input logic [15:0] seq);
    send_item item = stimulus::aligned_write(2, 1, 1'b0);
    item.own_seq = 1'b1;
    item.seq = seq;
    send(item);
  endfunction

  // RANDOM TRAFFIC
  task automatic random_apb_traffic(input int count);
    logic [31:0] data;
    bit slverr;
    for (int k = 0; k < count; k++) begin
      case (draw::range(0, 6))
        0: apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        1: begin
          int traffic = draw::range(0, MAX_CLASSES - 1);
          apb_write(REG_WEIGHT + 13'(4 * traffic), 32'(draw::range(0, 64)));
        end
        2: expect_vector(draw::range(100, 199));
        3: apb_expect(REG_SENSOR_LIMIT, sensor_limit_shadow, 32'hFFFF_FFFF);
        4: apb_read(REG_STATUS, data, slverr);
        5: apb_expect(REG_WEIGHT + 13'(4 * 3), 32'(weight_shadow[3]), 32'hFF);
        default: apb_expect(REG_SENSOR_CTRL, sensor_ctrl_shadow, 32'h1);
      endcase
      repeat (draw::range(0, 20)) @(posedge pclk);
    end
  endtask

  task automatic test_random();
    int phases = 4;
    for (int c = 0; c < num_classes; c++) begin
      pool_ph[c] = draw::range(4, 64);
      pool_pd[c] = draw::range(64, 1024);
    end
    return_delay_min = draw::range(4, 30);
    return_delay_max = return_delay_min + draw::range(0, 100);
    fc_idle_percent = draw::range(0, 30);
    power_up(RESET_MIN_NS);
    for (int v = 0; v < 8; v++) program_vector(v, stimulus::vector_address(), draw::word(), 1'b0);
    program_vector(200, stimulus::vector_address(), draw::word(), 1'b1);
    stream_mode = STREAM_MIXED;
    stream_completion_percent = 10;
    stream_interrupt_percent = 5;
    stream_vectors = 8;
    stream_masked_vector = 200;
    stream_reserved_percent = 1;
    stream_glitch_percent = 1;
    stream_huge_percent = 1;
    first_flag_percent = 20;
    for (int phase = 0; phase < phases; phase++) begin
      ready_mode = draw::range(0, 2);
      ready_percent = draw::range(40, 95);
      burst_on = draw::range(1, 30);
      burst_off = draw::range(1, 10);
      bubble_percent = draw::range(0, 30);
      stream_on = 1'b1;
      fork
        random_apb_traffic(draw::range(10, 25));
        begin
          int traffic = draw::range(0, num_classes - 1);
          wait_cycles(draw::range(500, 1500));
          hold_returns[traffic] = 1'b1;
          wait_cycles(draw::range(500, 2500));
          hold_returns[traffic] = 1'b0;
          wait_cycles(draw::range(500, 1500));
        end
      join
      stream_on = 1'b0;
      drain(20000, $sformatf("random phase %0d", phase));
    end
    wait_cycles(pclk_span(10));
    apb_expect(REG_STATUS, status_expected(), 32'h3);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] expected = '0;
      for (int bit_number = 0; bit_number < 32; bit_number++) expected[bit_number] = pending_bit[32 * k + bit_number];
      apb_expect(REG_PBA + 13'(4 * k), expected, 32'hFFFF_FFFF);
    end
    apb_write(REG_MSIX + 13'(16 * 200 + 12), 32'h0);
    drain(2000, "pending interrupt");
    $display("random: %0d writes, %0d TLPs, %0d releases, %0d from pending bits, %0d reserved", writes_accepted,
             out_tlps_total, release_tlps_total, pending_tlps_total, reserved_total);
  endtask

  // DIRECTED CASES
  localparam int CASE_WORDS = 1024;
  localparam int OP_END = 0;
  localparam int OP_BEAT = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_APB_WRITE = 3;
  localparam int OP_APB_READ = 4;

  logic [639:0] case_stimulus[CASE_WORDS];
  logic [719:0] case_expected[CASE_WORDS];
  logic [719:0] case_data[MAX_CLASSES][$];
  logic [719:0] case_release[$];
  bit case_active = 1'b0;

  function automatic void case_compare(input tlp_item tlp, input int traffic);
    logic [719:0] word;
    beat_t mask;
    if (!case_active) return;
    if (tlp.kind == KIND_DATA) begin
      if (case_data[traffic].size() == 0) begin
        bench::fail($sformatf("case: class %0d beat beyond the expected list", traffic));
        return;
      end
      word = case_data[traffic].pop_front();
    end else begin
      if (case_release.size() == 0) begin
        bench::fail("case: release beat beyond the expected list");
        return;
      end
      word = case_release.pop_front();
    end
    mask = lane_mask(word[575:512]);
    bench::check(tx_strb === word[575:512], $sformatf("case: strobe %h, file has %h", tx_strb, word[575:512]));
    bench::check(((tx_data ^ word[511:0]) & mask) == '0, "case: payload differs from the file");
    bench::check(tx_sop === word[704] && tx_eop === word[705], "case: sop or eop differs from the file");
    if (word[704]) bench::check(tx_hdr === word[703:576], $sformatf("case: header %h, file has %h", tx_hdr, word[703:576]));
    bench::check(int'(word[707:706]) == tlp.kind, "case: TLP kind differs from the file");
  endfunction

  task automatic run_case(input string name);
    send_item item = null;
    string stimulus_file = {"tests/cases/", name, "_stim.hex"};
    string expected_file = {"tests/cases/", name, "_expect.hex"};
    for (int k = 0; k < CASE_WORDS; k++) begin
      case_stimulus[k] = '0;
      case_expected[k] = '0;
    end
    $readmemh(stimulus_file, case_stimulus);
    $readmemh(expected_file, case_expected);
    // Data beats are listed in arrival order with their TC, so sorting them by class gives
    // each class's order at any class count.
    for (int k = 0; k < CASE_WORDS && case_expected[k][719:712] == 8'(OP_BEAT); k++) begin
      if (case_expected[k][707:706] == 2'(KIND_DATA)) case_data[class_of(int'(case_expected[k][710:708]))].push_back(case_expected[k]);
      else case_release.push_back(case_expected[k]);
    end
    bench::check(case_stimulus[0][639:632] != 8'(OP_END), {"case ", name, ": no stimulus read"});
    case_active = 1'b1;
    for (int k = 0; k < CASE_WORDS; k++) begin
      logic [639:0] word = case_stimulus[k];
      int op = int'(word[639:632]);
      if (op == OP_END) break;
      if (op == OP_BEAT) begin
        if (word[596]) begin
          item = new();
          item.kind = int'(word[595:594]);
          item.addr = word[575:512];
          item.len = int'(word[589:576]);
          item.tc = word[592:590];
          item.ro = word[593];
          item.own_seq = 1'b1;
          item.seq = word[612:597];
          item.gap = int'(word[620:613]);
          item.late_beat = -1;
          item.late_cycles = 0;
          item.first_on_continuation = 1'b0;
          send(item);
        end
        item.beats.push_back(word[511:0]);
        continue;
      end
      drain(5000, {"case ", name});
      if (op == OP_IDLE) wait_cycles(int'(word[620:613]));
      if (op == OP_APB_WRITE) apb_write(word[524:512], word[31:0]);
      if (op == OP_APB_READ) begin
        wait_cycles(pclk_span(10));
        apb_expect(word[524:512], word[31:0], word[63:32]);
      end
    end
    drain(5000, {"case ", name});
    for (int c = 0; c < num_classes; c++)
      bench::check(case_data[c].size() == 0, $sformatf("case %s: %0d beats of class %0d never came", name, case_data[c].size(), c));
    bench::check(case_release.size() == 0, $sformatf("case %s: %0d release beats never came", name, case_release.size()));
    case_active = 1'b0;
  endtask

  task automatic test_cases();
    power_up(RESET_MIN_NS);
    run_case("lanes");
    run_case("vectors");
  endtask

  // RUN CONTROL
  real watchdog_us = 100.0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("seeds=%d", seed_count));
    void'($value$plusargs("error_limit=%d", bench::error_limit));
    show_beats = $test$plusargs("show_beats");
    show_idle = $test$plusargs("show_idle");
    show_apb = $test$plusargs("show_apb");
    case (test_name)
      "workload": watchdog_us = 60.0;
      "latency": watchdog_us = 60.0;
      "random": watchdog_us = 120.0 * seed_count;
      "credits": watchdog_us = 60.0;
      "order": watchdog_us = 150.0;
      "held": watchdog_us = 200.0;
      "table_sweep": watchdog_us = 600.0;
      "msix": watchdog_us = 200.0;
      "full": watchdog_us = 80.0;
      "reset": watchdog_us = 400.0;
      "apb": watchdog_us = 80.0;
      "cases": watchdog_us = 60.0;
      default: watchdog_us = 10.0;
    endcase
    fork
      begin
        // The sweeps take more core cycles as the core period shrinks, so the watchdog stretches
        #(watchdog_us * 1000.0 * (period_ns < 1.0 ? 1.0 / period_ns : 1.0));
        bench::fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        bench::finish();
      end
    join_none
    hif_sensor_stim::temp_value = 10'd300;
    hif_sensor_stim::droop_value = 8'd40;
    fork
      stream_process();
      pause_process();
    join_none
    read_class_count();
    draw::seed(longint'(seed_value) * 1000 + longint'(test_name.len()) * 17 + longint'(test_name[0]));
    $display("test %s seed %0d period %0.3f ns, %0d classes", test_name, seed_value, period_ns, num_classes);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": begin
        for (int k = 0; k < seed_count; k++) begin
          if (k > 0) begin
            seed_value++;
            draw::seed(longint'(seed_value) * 1000 + longint'(test_name.len()) * 17 + longint'(test_name[0]));
            $display("test %s seed %0d", test_name, seed_value);
          end
          test_random();
        end
      end
      "credits": test_credits();
      "order": test_order();
      "held": test_held();
      "table_sweep": test_table_sweep();
      "msix": test_msix();
      "full": test_full();
      "reset": test_reset();
      "apb": test_apb();
      "cases": test_cases();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish();
  end

endmodule
