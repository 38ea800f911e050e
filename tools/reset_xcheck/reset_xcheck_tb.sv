module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_OFFSET = 0.37;   // the clocks are asynchronous
  localparam real RESET_LENGTH = 40.0; // minimum length of either reset
  localparam int OUTPUTS = 8;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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
  logic [19:0] scan_out;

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
    .tx_ready    (1'b1),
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
    .scan_in     (20'b0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // RESETS
  // Both are asserted from the start, from an unknown state, and released after their minimum length.
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // CHECK
  // Each control output is sampled at every falling core clock edge after the release.
  wire [OUTPUTS-1:0] controls = {sensor_alarm, apb_pslverr, apb_pready, fc_ready, tx_eop, tx_sop, tx_valid, pkt_ready};
  string names [OUTPUTS] = '{"pkt_ready", "tx_valid", "tx_sop", "tx_eop", "fc_ready", "apb_pready", "apb_pslverr", "sensor_alarm"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] last;

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 600;
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end

    wait (rst_n && presetn);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      last = controls;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(controls[output_index])) begin
          unknown[output_index]++;
          if (first_unknown[output_index] < 0) begin
            first_unknown[output_index] = cycle;
          end
        end
      end
    end

    // REPORT
    // One line an output, read by the script that runs the bench
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      $display("XCHECK output=%s unknown_cycles=%0d first_unknown_cycle=%0d last_value=%b",
               names[output_index], unknown[output_index], first_unknown[output_index], last[output_index]);
    end
    $display("XCHECK done cycles=%0d", cycles);
    $finish;
  end

endmodule
