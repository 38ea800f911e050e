// Host write engine: packet core channel in, PCIe memory write TLPs out.
module hif #(
    parameter int NUM_CLASSES = 4
) (
    // CORE CLOCK AND RESET
    input  logic         clk,
    input  logic         rst_n,

    // PACKET CORE CHANNEL
    input  logic         pkt_valid,
    input  logic [511:0] pkt_data,
    input  logic         pkt_first,
    input  logic [1:0]   pkt_kind,
    input  logic [63:0]  pkt_addr,
    input  logic [13:0]  pkt_len,
    input  logic [2:0]   pkt_tc,
    input  logic         pkt_ro,
    input  logic [15:0]  pkt_seq,
    output logic         pkt_ready,

    // CONTROLLER TRANSMIT PORT
    output logic         tx_valid,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [127:0] tx_hdr,
    output logic [511:0] tx_data,
    output logic [63:0]  tx_strb,
    input  logic         tx_ready,

    // CONTROLLER CREDIT RETURN
    input  logic         fc_valid,
    input  logic [2:0]   fc_tc,
    input  logic [7:0]   fc_ph,
    input  logic [11:0]  fc_pd,
    output logic         fc_ready,

    // APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [12:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         sensor_alarm,

    // SCAN
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,
    input  logic         scan_en,
    input  logic         test_mode
);

    // RESETS
    logic reset;
    logic preset;

    hif_reset_sync u_core_reset (
        .clk      (clk),
        .reset_n  (rst_n),
        .test_mode(test_mode),
        .reset    (reset)
    );

    hif_reset_sync u_apb_reset (
        .clk      (pclk),
        .reset_n  (presetn),
        .test_mode(test_mode),
        .reset    (preset)
    );

    // Chains are stitched into the netlist after placement
    assign scan_out = '0;

    // STAGE TO WINDOW
    logic         desc_wr_valid;
    logic         desc_wr_bank;
    logic [7:0]   desc_wr_line;
    logic [127:0] desc_wr_data;
    logic         desc_wr_hold;
    logic         push_valid;
    logic [2:0]   push_class;
    logic [8:0]   push_slot;
    logic [15:0]  push_tag;
    logic [NUM_CLASSES-1:0] class_room;
    logic         tag_room;
    logic [15:0]  next_tag;

    // STAGE TO COMPLETION
    logic         cpl_push_valid;
    logic         cpl_push_kind;
    logic [15:0]  cpl_push_tag;
    logic [2:0]   cpl_push_tc;
    logic [63:0]  cpl_push_addr;
    logic [4:0]   cpl_push_len;
    logic [127:0] cpl_push_data;
    logic         cpl_room;
    logic         accept_enable;

    // READER
    logic         buf_rd_valid;
    logic [8:0]   buf_rd_slot;
    logic [511:0] buf_rd_data;
    logic [8:0]   link_rd_slot;
    logic [8:0]   link_rd_next;
    logic         free_valid;
    logic [8:0]   free_slot;
    logic [2:0]   free_class;
    logic         read_yield;

    // WINDOW TO ARBITER
    logic [NUM_CLASSES-1:0]         head_valid;
    logic [NUM_CLASSES-1:0][63:0]   head_addr;
    logic [NUM_CLASSES-1:0][13:0]   head_len;
    logic [NUM_CLASSES-1:0]         head_ro;
    logic [NUM_CLASSES-1:0][2:0]    head_tc;
    logic [NUM_CLASSES-1:0][15:0]   head_tag;
    logic [NUM_CLASSES-1:0][8:0]    head_slot;
    logic [NUM_CLASSES-1:0]         head_pop;
    logic [NUM_CLASSES-1:0]         issue_room;

    // RETIREMENT AND RELEASE
    logic         retire_valid;
    logic [2:0]   retire_class;
    logic [NUM_CLASSES-1:0]         oldest_valid;
    logic [NUM_CLASSES-1:0][15:0]   oldest_tag;
    logic         cpl_req_valid;
    logic [2:0]   cpl_req_class;
    logic [2:0]   cpl_req_tc;
    logic [63:0]  cpl_req_addr;
    logic [4:0]   cpl_req_bytes;
    logic         cpl_grant;
    logic [127:0] cpl_data;
    logic         cpl_done;

    // ARBITER TO BUILDER
    logic         grant_valid;
    logic         grant_kind;
    logic [2:0]   grant_class;
    logic [2:0]   grant_tc;
    logic [63:0]  grant_addr;
    logic [8:0]   grant_bytes;
    logic [13:0]  grant_offset;
    logic [5:0]   grant_rot;
    logic         grant_first;
    logic         grant_last;
    logic         grant_cont;
    logic [8:0]   grant_slot;
    logic [15:0]  grant_tag;
    logic         grant_ro;
    logic         grant_room;

    // REGISTERS TO CORE
    logic [NUM_CLASSES-1:0][7:0] weight;
    logic         tbl_req;
    logic         tbl_write;
    logic         tbl_pba;
    logic [7:0]   tbl_index;
    logic [1:0]   tbl_dword;
    logic [31:0]  tbl_wdata;
    logic         tbl_ack;
    logic [31:0]  tbl_rdata;
    logic         seq_error_event;
    logic         kind_error_event;

    // SENSOR
    logic         sensor_en;
    logic [9:0]   sensor_temp;
    logic [7:0]   sensor_droop;

    // PORT HANDSHAKES HELD IN RESET
    logic stage_ready;
    logic tlp_valid;
    logic credit_ready;

    assign pkt_ready = stage_ready & !reset;
    assign tx_valid = tlp_valid & !reset;
    assign fc_ready = credit_ready & !reset;

    hif_stage #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_stage (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .pkt_valid       (pkt_valid),
        .pkt_data        (pkt_data),
        .pkt_first       (pkt_first),
        .pkt_kind        (pkt_kind),
        .pkt_addr        (pkt_addr),
        .pkt_len         (pkt_len),
        .pkt_tc          (pkt_tc),
        .pkt_ro          (pkt_ro),
        .pkt_seq         (pkt_seq),
        .pkt_ready       (stage_ready),
        .accept_enable   (accept_enable),
        .desc_wr_valid   (desc_wr_valid),
        .desc_wr_bank    (desc_wr_bank),
        .desc_wr_line    (desc_wr_line),
        .desc_wr_data    (desc_wr_data),
        .desc_wr_hold    (desc_wr_hold),
        .push_valid      (push_valid),
        .push_class      (push_class),
        .push_slot       (push_slot),
        .push_tag        (push_tag),
        .class_room      (class_room),
        .tag_room        (tag_room),
        .next_tag        (next_tag),
        .cpl_push_valid  (cpl_push_valid),
        .cpl_push_kind   (cpl_push_kind),
        .cpl_push_tag    (cpl_push_tag),
        .cpl_push_tc     (cpl_push_tc),
        .cpl_push_addr   (cpl_push_addr),
        .cpl_push_len    (cpl_push_len),
        .cpl_push_data   (cpl_push_data),
        .cpl_room        (cpl_room),
        .buf_rd_valid    (buf_rd_valid),
        .buf_rd_slot     (buf_rd_slot),
        .buf_rd_data     (buf_rd_data),
        .link_rd_slot    (link_rd_slot),
        .link_rd_next    (link_rd_next),
        .free_valid      (free_valid),
        .free_slot       (free_slot),
        .free_class      (free_class),
        .read_yield      (read_yield),
        .seq_error_event (seq_error_event),
        .kind_error_event(kind_error_event)
    );

    hif_window #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_window (
        .clk          (clk),
        .reset        (reset),
        .desc_wr_valid(desc_wr_valid),
        .desc_wr_bank (desc_wr_bank),
        .desc_wr_line (desc_wr_line),
        .desc_wr_data (desc_wr_data),
        .desc_wr_hold (desc_wr_hold),
        .push_valid   (push_valid),
        .push_class   (push_class),
        .push_slot    (push_slot),
        .push_tag     (push_tag),
        .class_room   (class_room),
        .tag_room     (tag_room),
        .next_tag     (next_tag),
        .head_valid   (head_valid),
        .head_addr    (head_addr),
        .head_len     (head_len),
        .head_ro      (head_ro),
        .head_tc      (head_tc),
        .head_tag     (head_tag),
        .head_slot    (head_slot),
        .head_pop     (head_pop),
        .issue_room   (issue_room),
        .retire_valid (retire_valid),
        .retire_class (retire_class),
        .oldest_valid (oldest_valid),
        .oldest_tag   (oldest_tag)
    );

    hif_arbiter #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_arbiter (
        .clk          (clk),
        .reset        (reset),
        .fc_valid     (fc_valid),
        .fc_tc        (fc_tc),
        .fc_ph        (fc_ph),
        .fc_pd        (fc_pd),
        .fc_ready     (credit_ready),
        .weight       (weight),
        .head_valid   (head_valid),
        .head_addr    (head_addr),
        .head_len     (head_len),
        .head_ro      (head_ro),
        .head_tc      (head_tc),
        .head_tag     (head_tag),
        .head_slot    (head_slot),
        .head_pop     (head_pop),
        .issue_room   (issue_room),
        .cpl_req_valid(cpl_req_valid),
        .cpl_req_class(cpl_req_class),
        .cpl_req_tc   (cpl_req_tc),
        .cpl_req_addr (cpl_req_addr),
        .cpl_req_bytes(cpl_req_bytes),
        .cpl_grant    (cpl_grant),
        .grant_valid  (grant_valid),
        .grant_kind   (grant_kind),
        .grant_class  (grant_class),
        .grant_tc     (grant_tc),
        .grant_addr   (grant_addr),
        .grant_bytes  (grant_bytes),
        .grant_offset (grant_offset),
        .grant_rot    (grant_rot),
        .grant_first  (grant_first),
        .grant_last   (grant_last),
        .grant_cont   (grant_cont),
        .grant_slot   (grant_slot),
        .grant_tag    (grant_tag),
        .grant_ro     (grant_ro),
        .grant_room   (grant_room)
    );

    hif_tlp #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_tlp (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .grant_valid (grant_valid),
        .grant_kind  (grant_kind),
        .grant_class (grant_class),
        .grant_tc    (grant_tc),
        .grant_addr  (grant_addr),
        .grant_bytes (grant_bytes),
        .grant_offset(grant_offset),
        .grant_rot   (grant_rot),
        .grant_first (grant_first),
        .grant_last  (grant_last),
        .grant_cont  (grant_cont),
        .grant_slot  (grant_slot),
        .grant_tag   (grant_tag),
        .grant_ro    (grant_ro),
        .grant_room  (grant_room),
        .buf_rd_valid(buf_rd_valid),
        .buf_rd_slot (buf_rd_slot),
        .buf_rd_data (buf_rd_data),
        .link_rd_slot(link_rd_slot),
        .link_rd_next(link_rd_next),
        .free_valid  (free_valid),
        .free_slot   (free_slot),
        .free_class  (free_class),
        .read_yield  (read_yield),
        .cpl_data    (cpl_data),
        .cpl_done    (cpl_done),
        .retire_valid(retire_valid),
        .retire_class(retire_class),
        .tx_valid    (tlp_valid),
        .tx_sop      (tx_sop),
        .tx_eop      (tx_eop),
        .tx_hdr      (tx_hdr),
        .tx_data     (tx_data),
        .tx_strb     (tx_strb),
        .tx_ready    (tx_ready)
    );

    hif_completion #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_completion (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .cpl_push_valid(cpl_push_valid),
        .cpl_push_kind (cpl_push_kind),
        .cpl_push_tag  (cpl_push_tag),
        .cpl_push_tc   (cpl_push_tc),
        .cpl_push_addr (cpl_push_addr),
        .cpl_push_len  (cpl_push_len),
        .cpl_push_data (cpl_push_data),
        .cpl_room      (cpl_room),
        .oldest_valid  (oldest_valid),
        .oldest_tag    (oldest_tag),
        .cpl_req_valid (cpl_req_valid),
        .cpl_req_class (cpl_req_class),
        .cpl_req_tc    (cpl_req_tc),
        .cpl_req_addr  (cpl_req_addr),
        .cpl_req_bytes (cpl_req_bytes),
        .cpl_grant     (cpl_grant),
        .cpl_data      (cpl_data),
        .cpl_done      (cpl_done),
        .accept_enable (accept_enable),
        .tbl_req       (tbl_req),
        .tbl_write     (tbl_write),
        .tbl_pba       (tbl_pba),
        .tbl_index     (tbl_index),
        .tbl_dword     (tbl_dword),
        .tbl_wdata     (tbl_wdata),
        .tbl_ack       (tbl_ack),
        .tbl_rdata     (tbl_rdata)
    );

    hif_regs #(
        .NUM_CLASSES(NUM_CLASSES)
    ) u_regs (
        .pclk            (pclk),
        .preset          (preset),
        .clk             (clk),
        .reset           (reset),
        .core_in_reset   (reset),
        .scan_en         (scan_en),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .sensor_alarm    (sensor_alarm),
        .sensor_en       (sensor_en),
        .sensor_temp     (sensor_temp),
        .sensor_droop    (sensor_droop),
        .weight          (weight),
        .tbl_req         (tbl_req),
        .tbl_write       (tbl_write),
        .tbl_pba         (tbl_pba),
        .tbl_index       (tbl_index),
        .tbl_dword       (tbl_dword),
        .tbl_wdata       (tbl_wdata),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .seq_error_event (seq_error_event),
        .kind_error_event(kind_error_event)
    );

    // Thermal and droop sensor, outputs registered on pclk inside the macro
    hif_sensor u_sensor (
        .clk  (pclk),
        .en   (sensor_en),
        .temp (sensor_temp),
        .droop(sensor_droop)
    );

endmodule
