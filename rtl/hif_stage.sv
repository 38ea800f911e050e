// Input staging of writes into the two-bank payload buffer.
module hif_stage #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,

    input  logic                   pkt_valid,
    input  logic [511:0]           pkt_data,
    input  logic                   pkt_first,
    input  logic [1:0]             pkt_kind,
    input  logic [63:0]            pkt_addr,
    input  logic [13:0]            pkt_len,
    input  logic [2:0]             pkt_tc,
    input  logic                   pkt_ro,
    input  logic [15:0]            pkt_seq,
    output logic                   pkt_ready,
    input  logic                   accept_enable,

    output logic                   desc_wr_valid,
    output logic                   desc_wr_bank,
    output logic [7:0]             desc_wr_line,
    output logic [127:0]           desc_wr_data,
    input  logic                   desc_wr_hold,
    output logic                   push_valid,
    output logic [2:0]             push_class,
    output logic [8:0]             push_slot,
    output logic [15:0]            push_tag,
    input  logic [NUM_CLASSES-1:0] class_room,
    input  logic                   tag_room,
    output logic [15:0]            next_tag,

    output logic                   cpl_push_valid,
    output logic                   cpl_push_kind,
    output logic [15:0]            cpl_push_tag,
    output logic [2:0]             cpl_push_tc,
    output logic [63:0]            cpl_push_addr,
    output logic [4:0]             cpl_push_len,
    output logic [127:0]           cpl_push_data,
    input  logic                   cpl_room,

    input  logic                   buf_rd_valid,
    input  logic [8:0]             buf_rd_slot,
    output logic [511:0]           buf_rd_data,
    input  logic [8:0]             link_rd_slot,
    output logic [8:0]             link_rd_next,
    input  logic                   free_valid,
    input  logic [8:0]             free_slot,
    input  logic [2:0]             free_class,
    output logic                   read_yield,

    output logic                   seq_error_event,
    output logic                   kind_error_event
);

    localparam int CLASS_BITS = $clog2(NUM_CLASSES);
    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_COMPLETION = 2'd1;
    localparam logic [1:0] KIND_INTERRUPT = 2'd2;

    // The beat count comes from len, so pkt_first carries no information here
    logic unused_first;
    assign unused_first = pkt_first;

    // INPUT SKID

    logic         head_valid;
    logic [511:0] head_data;
    logic [1:0]   head_kind;
    logic [63:0]  head_addr;
    logic [13:0]  head_len;
    logic [2:0]   head_tc;
    logic         head_ro;
    logic [15:0]  head_seq;

    logic         spare_valid;
    logic [511:0] spare_data;
    logic [1:0]   spare_kind;
    logic [63:0]  spare_addr;
    logic [13:0]  spare_len;
    logic [2:0]   spare_tc;
    logic         spare_ro;
    logic [15:0]  spare_seq;

    logic commit;
    logic head_open;
    logic head_load;
    logic spare_load;
    logic spare_valid_next;
    logic head_clk;
    logic spare_clk;

    // Register enables come from pkt_ready and internal state only, never from pkt_valid
    assign head_open = !head_valid || commit;
    assign head_load = head_open && (spare_valid || pkt_ready);
    assign spare_load = pkt_ready && head_valid && !commit;

    always_comb begin
        if (spare_valid) begin
            spare_valid_next = !head_open;
        end else begin
            spare_valid_next = pkt_valid && pkt_ready && head_valid && !commit;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            pkt_ready <= 1'b0;
        end else begin
            if (head_open) begin
                head_valid <= spare_valid || (pkt_valid && pkt_ready);
            end
            spare_valid <= spare_valid_next;
            pkt_ready <= accept_enable && !spare_valid_next;
        end
    end

    hif_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    hif_clock_gate u_spare_gate (
        .clk      (clk),
        .enable   (spare_load),
        .scan_en  (scan_en),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge head_clk) begin
        if (spare_valid) begin
            head_data <= spare_data;
            head_kind <= spare_kind;
            head_addr <= spare_addr;
            head_len <= spare_len;
            head_tc <= spare_tc;
            head_ro <= spare_ro;
            head_seq <= spare_seq;
        end else begin
            head_data <= pkt_data;
            head_kind <= pkt_kind;
            head_addr <= pkt_addr;
            head_len <= pkt_len;
            head_tc <= pkt_tc;
            head_ro <= pkt_ro;
            head_seq <= pkt_seq;
        end
    end

    always_ff @(posedge spare_clk) begin
        spare_data <= pkt_data;
        spare_kind <= pkt_kind;
        spare_addr <= pkt_addr;
        spare_len <= pkt_len;
        spare_tc <= pkt_tc;
        spare_ro <= pkt_ro;
        spare_seq <= pkt_seq;
    end

    // WRITE PARSER

    logic [8:0]  remaining_beats;      // beats still due of the current data write
    logic [2:0]  write_class;
    logic [15:0] write_tag;
    logic [8:0]  write_first_slot;
    logic [8:0]  previous_slot;

    logic        head_first;
    logic [2:0]  head_class;
    logic [8:0]  head_beats;
    logic        head_is_data;
    logic        first_ok;
    logic        data_commit;
    logic        first_commit;
    logic        last_commit;

    assign head_first = (remaining_beats == 9'd0);
    assign head_class = (32'(head_tc) >= NUM_CLASSES) ? 3'(32'(head_tc) - NUM_CLASSES) : head_tc;
    assign head_beats = (head_len == 14'd0) ? 9'd1 : ({1'b0, head_len[13:6]} + {8'd0, |head_len[5:0]});
    assign head_is_data = !head_first || (head_kind == KIND_DATA);

    // SLOT ALLOCATION

    localparam logic signed [9:0] BALANCE_LIMIT = 10'sd16;
    localparam logic [8:0] BANK_LOW_LINES = 9'd64;

    logic [1:0]      candidate_valid;   // per bank, a free line is ready
    logic [1:0][7:0] candidate_line;
    logic [1:0][8:0] free_count;
    logic            prefer_bank1;
    logic            reader_busy;
    logic            reader_bank;
    logic [2:0]      beat_class;
    logic            beat_ready;
    logic            write_bank;
    logic            slot_ok;
    logic [8:0]      new_slot;

    logic [1:0]             bank_low;      // fewer free lines than BANK_LOW_LINES
    logic [NUM_CLASSES-1:0] heavy_bank0;   // class at the balance limit towards bank 0
    logic [NUM_CLASSES-1:0] heavy_bank1;
    logic [NUM_CLASSES-1:0] leans_bank0;   // class has more beats in bank 0 than in bank 1
    logic [NUM_CLASSES-1:0] leans_bank1;

    assign reader_busy = buf_rd_valid;
    assign reader_bank = buf_rd_slot[8];
    assign beat_class = head_first ? head_class : write_class;

    // Data beat that commits in this cycle if its bank has a line
    always_comb begin
        if (head_first) begin
            beat_ready = head_valid && (head_kind == KIND_DATA) && class_room[head_class[CLASS_BITS-1:0]]
                         && tag_room && !desc_wr_hold;
        end else begin
            beat_ready = head_valid;
        end
    end

    // A class that waits for credits keeps its beats, and the bank that each one takes follows the
    // reads of other classes, so one bank can fill while the other has room. Once the bank left
    // to the writer runs low, a beat of a class past the balance limit towards it is written to
    // the bank being read instead, and the read waits one cycle.
    assign read_yield = reader_busy && beat_ready && candidate_valid[reader_bank] && bank_low[!reader_bank]
                        && (reader_bank ? heavy_bank0[beat_class[CLASS_BITS-1:0]] : heavy_bank1[beat_class[CLASS_BITS-1:0]]);

    // Writer takes the bank that the reader leaves free in this cycle
    always_comb begin
        if (reader_busy) begin
            write_bank = read_yield ? reader_bank : !reader_bank;
        end else if (leans_bank0[beat_class[CLASS_BITS-1:0]]) begin
            write_bank = candidate_valid[1] ? 1'b1 : 1'b0;
        end else if (leans_bank1[beat_class[CLASS_BITS-1:0]]) begin
            write_bank = candidate_valid[0] ? 1'b0 : 1'b1;
        end else if (prefer_bank1) begin
            write_bank = candidate_valid[1] ? 1'b1 : 1'b0;
        end else begin
            write_bank = candidate_valid[0] ? 1'b0 : 1'b1;
        end
    end

    assign slot_ok = candidate_valid[write_bank];
    assign new_slot = {write_bank, candidate_line[write_bank]};

    // COMMIT

    always_comb begin
        case (head_kind)
            KIND_DATA: first_ok = slot_ok && class_room[head_class[CLASS_BITS-1:0]] && tag_room && !desc_wr_hold;
            KIND_COMPLETION: first_ok = cpl_room && tag_room;
            KIND_INTERRUPT: first_ok = cpl_room && tag_room;
            default: first_ok = tag_room;
        endcase
    end

    assign commit = head_valid && (head_first ? first_ok : slot_ok);
    assign data_commit = commit && head_is_data;
    assign first_commit = commit && head_first;
    assign last_commit = data_commit && (head_first ? (head_beats == 9'd1) : (remaining_beats == 9'd1));

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining_beats <= 9'd0;
        end else if (data_commit) begin
            remaining_beats <= (head_first ? head_beats : remaining_beats) - 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (data_commit) begin
            previous_slot <= new_slot;
        end
        if (data_commit && head_first) begin
            write_class <= head_class;
            write_tag <= next_tag;
            write_first_slot <= new_slot;
        end
    end

    // FREE LISTS

    for (genvar bank = 0; bank < 2; bank++) begin : g_free_list
        logic [255:0] free_map;        // free lines, candidate excluded
        logic         line_valid;
        logic [7:0]   line;
        logic [8:0]   count;
        logic [15:0]  group_any;
        logic [3:0]   group_low [16];
        logic [3:0]   low_group;
        logic [7:0]   low_line;
        logic         allocate;
        logic         release_line;
        logic         refill;

        // Lowest free line, in two levels of sixteen
        always_comb begin
            for (int group = 0; group < 16; group++) begin
                group_any[group] = |free_map[16*group +: 16];
                group_low[group] = 4'd0;
                for (int bit_index = 15; bit_index >= 0; bit_index--) begin
                    if (free_map[16*group + bit_index]) begin
                        group_low[group] = 4'(bit_index);
                    end
                end
            end
            low_group = 4'd0;
            for (int group = 15; group >= 0; group--) begin
                if (group_any[group]) begin
                    low_group = 4'(group);
                end
            end
            low_line = {low_group, group_low[low_group]};
        end

        assign allocate = data_commit && (write_bank == 1'(bank));
        assign release_line = free_valid && (free_slot[8] == 1'(bank));
        assign refill = !line_valid || allocate;

        always_ff @(posedge clk) begin
            if (reset) begin
                free_map <= '1;
                line_valid <= 1'b0;
                count <= 9'd256;
            end else begin
                for (int index = 0; index < 256; index++) begin
                    if (release_line && (free_slot[7:0] == 8'(index))) begin
                        free_map[index] <= 1'b1;
                    end else if (refill && (low_line == 8'(index))) begin
                        free_map[index] <= 1'b0;
                    end
                end
                if (refill) begin
                    line_valid <= |group_any;
                end
                count <= count + {8'd0, release_line} - {8'd0, allocate};
            end
        end

        always_ff @(posedge clk) begin
            if (refill) begin
                line <= low_line;
            end
        end

        assign candidate_valid[bank] = line_valid;
        assign candidate_line[bank] = line;
        assign free_count[bank] = count;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prefer_bank1 <= 1'b0;
            bank_low <= 2'b00;
        end else begin
            prefer_bank1 <= free_count[1] > free_count[0];
            bank_low[0] <= free_count[0] < BANK_LOW_LINES;
            bank_low[1] <= free_count[1] < BANK_LOW_LINES;
        end
    end

    // CLASS BANK BALANCE
    // Beats of each class in bank 0 less those in bank 1

    logic signed [9:0] class_balance [NUM_CLASSES];
    logic signed [9:0] class_balance_next [NUM_CLASSES];

    always_comb begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            class_balance_next[class_index] = class_balance[class_index];
            if (data_commit && (beat_class == 3'(class_index))) begin
                class_balance_next[class_index] = class_balance_next[class_index] + (write_bank ? -10'sd1 : 10'sd1);
            end
            if (free_valid && (free_class == 3'(class_index))) begin
                class_balance_next[class_index] = class_balance_next[class_index] + (free_slot[8] ? 10'sd1 : -10'sd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
                class_balance[class_index] <= '0;
            end
            heavy_bank0 <= '0;
            heavy_bank1 <= '0;
            leans_bank0 <= '0;
            leans_bank1 <= '0;
        end else begin
            for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
                class_balance[class_index] <= class_balance_next[class_index];
                heavy_bank0[class_index] <= class_balance_next[class_index] >= BALANCE_LIMIT;
                heavy_bank1[class_index] <= class_balance_next[class_index] <= -BALANCE_LIMIT;
                leans_bank0[class_index] <= class_balance_next[class_index] > 10'sd0;
                leans_bank1[class_index] <= class_balance_next[class_index] < 10'sd0;
            end
        end
    end

    // BUFFER MEMORIES

    logic [1:0]   bank_read;
    logic [1:0]   bank_write;
    logic [1:0]   bank_enable;
    logic [7:0]   bank_address [2];
    logic [127:0] bank0_read_data [4];
    logic [127:0] bank1_read_data [4];
    logic         read_bank;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
        assign bank_read[bank] = buf_rd_valid && !read_yield && (buf_rd_slot[8] == 1'(bank));
        assign bank_write[bank] = data_commit && (write_bank == 1'(bank));
        assign bank_enable[bank] = bank_read[bank] || bank_write[bank];
        // Reads and writes never meet in one bank, so the address needs no late select
        assign bank_address[bank] = bank_read[bank] ? buf_rd_slot[7:0] : candidate_line[bank];
    end

    hif_sram_256x128 u_buffer_b0_m0 (
        .clk       (clk),
        .enable    (bank_enable[0]),
        .write     (bank_write[0]),
        .address   (bank_address[0]),
        .write_data(head_data[127:0]),
        .read_data (bank0_read_data[0])
    );

    hif_sram_256x128 u_buffer_b0_m1 (
        .clk       (clk),
        .enable    (bank_enable[0]),
        .write     (bank_write[0]),
        .address   (bank_address[0]),
        .write_data(head_data[255:128]),
        .read_data (bank0_read_data[1])
    );

    hif_sram_256x128 u_buffer_b0_m2 (
        .clk       (clk),
        .enable    (bank_enable[0]),
        .write     (bank_write[0]),
        .address   (bank_address[0]),
        .write_data(head_data[383:256]),
        .read_data (bank0_read_data[2])
    );

    hif_sram_256x128 u_buffer_b0_m3 (
        .clk       (clk),
        .enable    (bank_enable[0]),
        .write     (bank_write[0]),
        .address   (bank_address[0]),
        .write_data(head_data[511:384]),
        .read_data (bank0_read_data[3])
    );

    hif_sram_256x128 u_buffer_b1_m0 (
        .clk       (clk),
        .enable    (bank_enable[1]),
        .write     (bank_write[1]),
        .address   (bank_address[1]),
        .write_data(head_data[127:0]),
        .read_data (bank1_read_data[0])
    );

    hif_sram_256x128 u_buffer_b1_m1 (
        .clk       (clk),
        .enable    (bank_enable[1]),
        .write     (bank_write[1]),
        .address   (bank_address[1]),
        .write_data(head_data[255:128]),
        .read_data (bank1_read_data[1])
    );

    hif_sram_256x128 u_buffer_b1_m2 (
        .clk       (clk),
        .enable    (bank_enable[1]),
        .write     (bank_write[1]),
        .address   (bank_address[1]),
        .write_data(head_data[383:256]),
        .read_data (bank1_read_data[2])
    );

    hif_sram_256x128 u_buffer_b1_m3 (
        .clk       (clk),
        .enable    (bank_enable[1]),
        .write     (bank_write[1]),
        .address   (bank_address[1]),
        .write_data(head_data[511:384]),
        .read_data (bank1_read_data[3])
    );

    always_ff @(posedge clk) begin
        read_bank <= buf_rd_slot[8];
    end

    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            buf_rd_data[128*macro +: 128] = read_bank ? bank1_read_data[macro] : bank0_read_data[macro];
        end
    end

    // LINK TABLE

    logic [8:0] link_table [512];
    logic       link_write_valid;
    logic [8:0] link_write_slot;
    logic [8:0] link_write_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_write_valid <= 1'b0;
        end else begin
            link_write_valid <= data_commit && !head_first;
        end
    end

    always_ff @(posedge clk) begin
        link_write_slot <= previous_slot;
        link_write_next <= new_slot;
        if (link_write_valid) begin
            link_table[link_write_slot] <= link_write_next;
        end
    end

    assign link_rd_next = link_table[link_rd_slot];

    // WINDOW AND COMPLETION PUSHES

    logic [15:0] expected_seq;
    logic        seq_known;

    always_ff @(posedge clk) begin
        if (reset) begin
            desc_wr_valid <= 1'b0;
            push_valid <= 1'b0;
            cpl_push_valid <= 1'b0;
            next_tag <= 16'd0;
            seq_known <= 1'b0;
            seq_error_event <= 1'b0;
            kind_error_event <= 1'b0;
        end else begin
            desc_wr_valid <= first_commit && (head_kind == KIND_DATA);
            push_valid <= last_commit;
            cpl_push_valid <= first_commit && ((head_kind == KIND_COMPLETION) || (head_kind == KIND_INTERRUPT));
            if (first_commit) begin
                next_tag <= next_tag + 16'd1;
                seq_known <= 1'b1;
            end
            seq_error_event <= first_commit && seq_known && (head_seq != expected_seq);
            kind_error_event <= first_commit && (head_kind == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (first_commit) begin
            expected_seq <= head_seq + 16'd1;
        end
        if (first_commit && (head_kind == KIND_DATA)) begin
            desc_wr_bank <= write_bank;
            desc_wr_line <= candidate_line[write_bank];
            desc_wr_data <= {30'd0, next_tag, head_tc, head_ro, head_len, head_addr};
        end
        if (last_commit) begin
            push_class <= head_first ? head_class : write_class;
            push_slot <= head_first ? new_slot : write_first_slot;
            push_tag <= head_first ? next_tag : write_tag;
        end
        if (first_commit) begin
            cpl_push_kind <= (head_kind == KIND_INTERRUPT);
            cpl_push_tag <= next_tag;
            cpl_push_tc <= head_tc;
            cpl_push_addr <= head_addr;
            cpl_push_len <= head_len[4:0];
            cpl_push_data <= head_data[127:0];
        end
    end

endmodule
