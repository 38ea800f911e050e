package hif_tb_pkg;

  // SPECIFICATION NUMBERS
  localparam int MIN_CLASSES = 4;
  localparam int MAX_CLASSES = 8;
  localparam int TC_COUNT = 8;
  localparam int BEAT_BYTES = 64;
  localparam int TLP_BOUNDARY = 256;
  localparam int TABLE_ENTRIES = 256;
  localparam int TABLE_INIT_CYCLES = 256;
  localparam int RELEASE_LATENCY_LIMIT = 12;
  localparam real SUSTAINED_BEATS_PER_CYCLE = 1.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam int HEADER_POOL_LIMIT = 255;
  localparam int DATA_POOL_LIMIT = 4095;
  localparam int TAG_WRITES_MAX = 32751;  // writes taken behind an unretired data write, at most
  localparam int TAG_WRITES_MIN = 32744;  // and at least, before the input stalls
  localparam int BANK_LINES = 256;
  localparam int APB_LATE_SETUP_CYCLES = 3;  // after presetn rises, up to the same number of wait states
  localparam int WEIGHT_DEFAULT = 16;

  localparam int KIND_DATA = 0;
  localparam int KIND_COMPLETION = 1;
  localparam int KIND_INTERRUPT = 2;
  localparam int KIND_RESERVED = 3;

  // APB REGISTER MAP
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_WEIGHT = 13'h010;
  localparam logic [12:0] REG_SENSOR_LIMIT = 13'h040;
  localparam logic [12:0] REG_SENSOR = 13'h044;
  localparam logic [12:0] REG_ALARM = 13'h048;
  localparam logic [12:0] REG_SENSOR_CTRL = 13'h04C;
  localparam logic [12:0] REG_PBA = 13'h800;
  localparam logic [12:0] REG_MSIX = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4D48_4946;
  localparam logic [31:0] SENSOR_LIMIT_DEFAULT = 32'h00C0_03C0;
  localparam logic [31:0] SENSOR_CTRL_DEFAULT = 32'h0000_0001;

  // Address regions keep data, completion and vector targets apart, so a
  // TLP on the transmit port can be told from the others by its address.
  localparam logic [1:0] REGION_DATA = 2'b00;
  localparam logic [1:0] REGION_COMPLETION = 2'b10;
  localparam logic [1:0] REGION_VECTOR = 2'b11;

  typedef logic [511:0] beat_t;

  // RUN RESULT
  class bench;
    static int errors = 0;
    static int error_limit = 30;
    static longint cycle = 0;

    static function void finish();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    static function void fail(string message);
      errors++;
      $error("cycle %0d: %s", cycle, message);
      if (errors >= error_limit) finish();
    endfunction

    static function void check(bit ok, string message);
      if (!ok) fail(message);
    endfunction
  endclass

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus apart from each simulator's $urandom.
  class draw;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(longint unsigned value);
      state = value * 64'hD1B5_4A32_D192_ED03 + 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    static function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return (word() % 100) < percent;
    endfunction

    static function beat_t beat();
      beat_t value;
      for (int k = 0; k < 16; k++) value[32*k +: 32] = word();
      return value;
    endfunction
  endclass

  // TLP ARITHMETIC
  function automatic int dword_count(logic [63:0] start, int size);
    return int'((start + size + 3) / 4 - start / 4);
  endfunction

  function automatic int data_credits(logic [63:0] start, int size);
    return (dword_count(start, size) + 3) / 4;
  endfunction

  function automatic logic [7:0] byte_enables(logic [63:0] start, int size);
    int first_offset = int'(start % 4);
    int last_offset = int'((start + size - 1) % 4);
    logic [3:0] first_be = 4'h0;
    logic [3:0] last_be = 4'h0;
    if (dword_count(start, size) == 1) begin
      for (int k = first_offset; k <= last_offset; k++) first_be[k] = 1'b1;
    end else begin
      for (int k = first_offset; k < 4; k++) first_be[k] = 1'b1;
      for (int k = 0; k <= last_offset; k++) last_be[k] = 1'b1;
    end
    return {last_be, first_be};
  endfunction

  function automatic logic [127:0] make_header(logic [2:0] tc, logic ro, logic [63:0] start, int size);
    logic [31:0] dw0 = '0;
    logic [31:0] dw1 = '0;
    logic [9:0] length = 10'(dword_count(start, size));
    dw0[31:29] = 3'b011;
    dw0[22:20] = tc;
    dw0[13] = ro;
    dw0[9:0] = length;
    dw1[7:0] = byte_enables(start, size);
    return {start[31:2], 2'b00, start[63:32], dw1, dw0};
  endfunction

  // CAPTURED WRITE
  class write_item;
    longint arrival;
    int kind;
    logic [63:0] addr;
    int len;
    int beats;
    logic [2:0] tc;
    logic ro;
    logic [15:0] seq;
    byte unsigned payload[$];
    int tlps_left;
    longint accept_cycle;
    longint retire_cycle;
  endclass

  // EXPECTED TLP
  class tlp_item;
    int kind;
    int traffic;
    logic [2:0] tc;
    logic ro;
    logic [63:0] start;
    int size;
    int offset;
    bit last_of_write;
    bit from_pending;
    bit either_tc;  // an unmask raced its release: own TC, or TC 0 through the pending bit
    write_item owner;
    byte unsigned bytes[];
    longint arrival;
    longint accept_cycle;
    longint last_retire;
    realtime due_time;  // tx_ has taken the last beat of every earlier data write
    logic [7:0] vector;

    function logic [127:0] header();
      return make_header(tc, ro, start, size);
    endfunction

    function int beat_count();
      return int'((start + size - 1) / BEAT_BYTES - start / BEAT_BYTES + 1);
    endfunction

    function bit byte_at(int index, output byte unsigned value);
      if (owner != null) begin
        if (offset + index >= owner.payload.size()) return 0;
        value = owner.payload[offset + index];
        return 1;
      end
      value = bytes[index];
      return 1;
    endfunction

    // Lanes and strobes of one beat; a byte that has not arrived yet clears the result
    function bit expected_beat(int number, output beat_t data, output logic [63:0] strobe);
      logic [63:0] base = (start / BEAT_BYTES + number) * BEAT_BYTES;
      bit complete = 1;
      data = '0;
      strobe = '0;
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        longint index = longint'(base + lane) - longint'(start);
        byte unsigned value;
        if (index >= 0 && index < size) begin
          strobe[lane] = 1'b1;
          if (byte_at(int'(index), value)) data[8*lane +: 8] = value;
          else complete = 0;
        end
      end
      return complete;
    endfunction
  endclass

  // STIMULUS ITEM
  class send_item;
    int kind;
    logic [63:0] addr;
    int len;
    logic [2:0] tc;
    logic ro;
    bit own_seq;
    logic [15:0] seq;
    int gap;
    int late_beat;
    int late_cycles;
    bit first_on_continuation;
    beat_t beats[$];
  endclass

  // STIMULUS BUILDERS
  class stimulus;
    static function send_item make_item(int kind, logic [63:0] addr, int len, logic [2:0] tc, logic ro);
      send_item item = new();
      int count = (kind == KIND_DATA) ? (len + BEAT_BYTES - 1) / BEAT_BYTES : 1;
      item.kind = kind;
      item.addr = addr;
      item.len = len;
      item.tc = tc;
      item.ro = ro;
      item.own_seq = 0;
      item.seq = '0;
      item.gap = 0;
      item.late_beat = -1;
      item.late_cycles = 0;
      item.first_on_continuation = 0;
      for (int k = 0; k < count; k++) item.beats.push_back(draw::beat());
      return item;
    endfunction

    static function logic [63:0] region_address(logic [1:0] region);
      logic [31:0] upper = draw::word();
      logic [31:0] lower = draw::word();
      return {region, upper[29:0], lower};
    endfunction

    static function send_item data_write(int traffic, logic [63:0] addr, int len);
      return make_item(KIND_DATA, addr, len, 3'(traffic), draw::chance(50));
    endfunction

    static function send_item aligned_write(int traffic, int beats, bit cross_page);
      logic [63:0] addr = region_address(REGION_DATA);
      if (cross_page && beats > 1) addr[11:0] = 12'(4096 - 64 * draw::range(1, beats - 1));
      else addr[11:0] = 12'(64 * draw::range(0, 63));
      return data_write(traffic, addr, 64 * beats);
    endfunction

    static function send_item completion_write(int traffic, int len);
      logic [63:0] addr = region_address(REGION_COMPLETION);
      addr[5:0] = 6'(draw::range(0, 64 - len));
      return make_item(KIND_COMPLETION, addr, len, 3'(traffic), draw::chance(50));
    endfunction

    static function send_item interrupt_write(int traffic, int vector);
      send_item item = make_item(KIND_INTERRUPT, region_address(2'(draw::word())), draw::range(0, 16383),
                                 3'(traffic), draw::chance(50));
      item.beats[0][7:0] = 8'(vector);
      return item;
    endfunction

    static function send_item reserved_write(int traffic, int len);
      return make_item(KIND_RESERVED, region_address(REGION_DATA), len, 3'(traffic), 1'b0);
    endfunction

    static function logic [63:0] vector_address();
      logic [63:0] addr = region_address(REGION_VECTOR);
      addr[1:0] = 2'(draw::word());
      return addr;
    endfunction

    // Header and data credits that a data write needs
    static function void write_credits(send_item item, output int ph, output int pd);
      logic [63:0] start = item.addr;
      logic [63:0] stop_address = item.addr + 64'(item.len);
      ph = 0;
      pd = 0;
      while (start < stop_address) begin
        logic [63:0] boundary = (start / TLP_BOUNDARY + 1) * TLP_BOUNDARY;
        logic [63:0] stop = (stop_address < boundary) ? stop_address : boundary;
        ph++;
        pd += data_credits(start, int'(stop - start));
        start = stop;
      end
    endfunction
  endclass

endpackage
