module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain count, traced lengths and inversions of the netlist under test
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;
  localparam int FLUSH = LONGEST + MARGIN;
  localparam int RANDOM = LONGEST + 64;
  localparam int WALK_START = FLUSH;
  localparam int RANDOM_START = WALK_START + FLUSH;
  localparam int CYCLES = RANDOM_START + RANDOM + FLUSH;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  logic pkt_ready;
  logic tx_valid;
  logic tx_sop;
  logic tx_eop;
  logic [127:0] tx_hdr;
  logic [511:0] tx_data;
  logic [63:0] tx_strb;
  logic fc_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sensor_alarm;

  hif dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (1'b0),
    .pkt_data    (512'b0),
    .pkt_first   (1'b0),
    .pkt_kind    (2'b0),
    .pkt_addr    (64'b0),
    .pkt_len     (14'b0),
    .pkt_tc      (3'b0),
    .pkt_ro      (1'b0),
    .pkt_seq     (16'b0),
    .pkt_ready   (pkt_ready),
    .tx_valid    (tx_valid),
    .tx_sop      (tx_sop),
    .tx_eop      (tx_eop),
    .tx_hdr      (tx_hdr),
    .tx_data     (tx_data),
    .tx_strb     (tx_strb),
    .tx_ready    (1'b0),
    .fc_valid    (1'b0),
    .fc_tc       (3'b0),
    .fc_ph       (8'b0),
    .fc_pd       (12'b0),
    .fc_ready    (fc_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (13'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sensor_alarm(sensor_alarm),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // SHIFT CLOCKS
  // Both clocks run at the tester period and rise together, as in the shift mode.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  // STIMULUS
  // Cycle n drives bit n before rising edge n, and the chain returns it in cycle n + length.
  bit stimulus [CHAINS][CYCLES];

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle == WALK_START) begin
          stimulus[chain][cycle] = 1'b1;
        end else if (cycle >= RANDOM_START && cycle < RANDOM_START + RANDOM) begin
          stimulus[chain][cycle] = 1'($urandom);
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
    end
  end

  // CHECK
  int length [CHAINS];
  logic flush_value [CHAINS];
  int walk_seen [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTH[chain];
      flush_value[chain] = 1'bx;
      walk_seen[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Outputs are read, and the next bit driven, a quarter period ahead of each rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];

        // Polarity from the all-zero flush
        if (cycle == WALK_START) begin
          flush_value[chain] = value;
        end

        // Length from the walking one
        if (cycle > WALK_START && walk_seen[chain] < 0 && !$isunknown(flush_value[chain])
            && value === !flush_value[chain]) begin
          walk_seen[chain] = cycle - WALK_START;
          if (length[chain] < 0) begin
            length[chain] = walk_seen[chain];
          end
        end

        // Every bit after the flush, against the bit shifted in one chain length before
        if (cycle >= WALK_START && length[chain] >= 0 && cycle - length[chain] >= 0) begin
          logic expected;
          expected = stimulus[chain][cycle - length[chain]] ^ (LENGTH[chain] >= 0 ? INVERTS[chain] : flush_value[chain]);
          checked[chain]++;
          if ($isunknown(value)) begin
            unknown[chain]++;
          end
          if (value !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD);
    end

    // REPORT
    // One line a chain, read by the script that runs the bench
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain=%0d traced_length=%0d traced_inverts=%0d flush_polarity=%s walk_length=%0d checked=%0d wrong=%0d unknown=%0d first_wrong_cycle=%0d",
               chain, LENGTH[chain], INVERTS[chain],
               $isunknown(flush_value[chain]) ? "x" : (flush_value[chain] ? "1" : "0"),
               walk_seen[chain], checked[chain], wrong[chain], unknown[chain], first_wrong[chain]);
    end
    $display("SCAN done cycles=%0d", CYCLES);
    $finish;
  end

endmodule
