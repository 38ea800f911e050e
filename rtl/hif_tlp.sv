// Memory write TLP builder from granted writes to the transmit port.
module hif_tlp #(
    parameter int NUM_CLASSES = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         grant_valid,
    input  logic         grant_kind,
    input  logic [2:0]   grant_class,
    input  logic [2:0]   grant_tc,
    input  logic [63:0]  grant_addr,
    input  logic [8:0]   grant_bytes,
    input  logic [13:0]  grant_offset,
    input  logic [5:0]   grant_rot,
    input  logic         grant_first,
    input  logic         grant_last,
    input  logic         grant_cont,
    input  logic [8:0]   grant_slot,
    input  logic [15:0]  grant_tag,
    input  logic         grant_ro,
    output logic         grant_room,

    output logic         buf_rd_valid,
    output logic [8:0]   buf_rd_slot,
    input  logic [511:0] buf_rd_data,
    output logic [8:0]   link_rd_slot,
    input  logic [8:0]   link_rd_next,
    output logic         free_valid,
    output logic [8:0]   free_slot,
    output logic [2:0]   free_class,
    input  logic         read_yield,

    input  logic [127:0] cpl_data,
    output logic         cpl_done,

    output logic         retire_valid,
    output logic [2:0]   retire_class,

    output logic         tx_valid,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [127:0] tx_hdr,
    output logic [511:0] tx_data,
    output logic [63:0]  tx_strb,
    input  logic         tx_ready
);

    typedef struct packed {
        logic        kind;             // completion or interrupt
        logic [2:0]  traffic_class;
        logic [2:0]  tc;
        logic        ro;
        logic [63:0] addr;
        logic [8:0]  slot;
        logic [5:0]  rot;
        logic        first;
        logic        last;
        logic        cont;
        logic [2:0]  beats;            // output beats, 1 to 5
        logic [2:0]  reads;            // beats with an input beat of their own
        logic        reload;           // merge register must be read again
        logic [6:0]  end_lane;         // one past the last lane of the last beat
        logic [6:0]  dw_length;
        logic [3:0]  first_be;
        logic [3:0]  last_be;
    } grant_entry_t;

    typedef struct packed {
        logic        emit;
        logic        sop;
        logic        eop;
        logic        retire;
        logic [2:0]  traffic_class;
        logic [3:0][5:0] rot;          // one copy per 16-byte lane group
        logic [5:0]  start_lane;
        logic [6:0]  end_lane;
        logic [61:0] addr_dw;
        logic [2:0]  tc;
        logic        ro;
        logic [6:0]  dw_length;
        logic [3:0]  first_be;
        logic [3:0]  last_be;
    } lane_op_t;

    typedef struct packed {
        logic        read;
        logic        cpl;
        logic        hold;             // last read of a TLP that is not the last
        logic        free_own;
        logic        free_held;
        logic [8:0]  slot;
        logic [8:0]  held_slot;
        lane_op_t    lane;
    } beat_op_t;

    localparam int CLASS_BITS = $clog2(NUM_CLASSES);

    // Arrival tags are not needed on the transmit side
    logic [15:0] unused_tag;
    logic [7:0]  unused_offset;
    assign unused_tag = grant_tag;
    assign unused_offset = grant_offset[13:6];

    // GRANT DECODE

    grant_entry_t grant_in;
    logic [8:0]   grant_span;
    logic [5:0]   grant_last_lane;
    logic [5:0]   grant_tail_lane;
    logic [8:0]   grant_dw_end;
    logic [6:0]   grant_dw_length;
    logic [1:0]   grant_last_byte;
    logic [3:0]   grant_first_mask;
    logic [3:0]   grant_last_mask;
    logic [5:0]   grant_rotation;
    logic         grant_flush;

    assign grant_span = {3'd0, grant_addr[5:0]} + grant_bytes;
    assign grant_last_lane = grant_span[5:0] - 6'd1;
    assign grant_tail_lane = grant_offset[5:0] + grant_bytes[5:0] - 6'd1;
    assign grant_rotation = grant_kind ? grant_addr[5:0] : grant_rot;
    assign grant_dw_end = {7'd0, grant_addr[1:0]} + grant_bytes;
    assign grant_dw_length = grant_dw_end[8:2] + {6'd0, |grant_dw_end[1:0]};
    assign grant_last_byte = grant_dw_end[1:0] - 2'd1;
    assign grant_first_mask = 4'hf << grant_addr[1:0];
    assign grant_last_mask = 4'hf >> (2'd3 - grant_last_byte);
    // The last beat of a write can hold only bytes of the input beat before it
    assign grant_flush = !grant_kind && (grant_rot != 6'd0) && (({1'b0, grant_rot} + {1'b0, grant_tail_lane}) >= 7'd64);

    always_comb begin
        grant_in.kind = grant_kind;
        grant_in.traffic_class = grant_class;
        grant_in.tc = grant_tc;
        grant_in.ro = grant_ro && !grant_kind;
        grant_in.addr = grant_addr;
        grant_in.slot = grant_slot;
        grant_in.rot = grant_rotation;
        grant_in.first = grant_first;
        grant_in.last = grant_last;
        grant_in.cont = grant_cont;
        grant_in.beats = grant_span[8:6] + {2'd0, |grant_span[5:0]};
        grant_in.reads = grant_in.beats - {2'd0, grant_flush};
        grant_in.reload = !grant_kind && !grant_first && !grant_cont && (grant_rot != 6'd0);
        grant_in.end_lane = {1'b0, grant_last_lane} + 7'd1;
        grant_in.dw_length = grant_dw_length;
        if (grant_dw_length == 7'd1) begin
            grant_in.first_be = grant_first_mask & grant_last_mask;
            grant_in.last_be = 4'h0;
        end else begin
            grant_in.first_be = grant_first_mask;
            grant_in.last_be = grant_last_mask;
        end
    end

    // GRANT QUEUE

    // Entry 0 is the head, so the reader decodes it without a read select
    grant_entry_t grant_queue [4];
    logic [2:0]   grant_count;
    logic [2:0]   grant_count_next;
    logic [2:0]   grant_count_kept;
    logic         grant_pop;
    grant_entry_t head;
    logic         head_valid;

    assign head = grant_queue[0];
    assign head_valid = (grant_count != 3'd0);
    assign grant_count_kept = grant_count - {2'd0, grant_pop};
    assign grant_count_next = grant_count_kept + {2'd0, grant_valid};

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_count <= 3'd0;
            grant_room <= 1'b0;
        end else begin
            grant_count <= grant_count_next;
            // Room for two more, so a grant already on its way also fits
            grant_room <= (grant_count_next <= 3'd2);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (grant_valid && (grant_count_kept == 3'(entry))) begin
                grant_queue[entry] <= grant_in;
            end else if (grant_pop && (entry < 3)) begin
                grant_queue[entry] <= grant_queue[(entry + 1) % 4];
            end
        end
    end

    // READER

    logic [2:0] beat_index;
    logic       reload_done;
    logic [8:0] read_slot;                        // slot of the latest read
    logic [8:0] resume_next [NUM_CLASSES];        // first unread slot of a stopped write
    logic [8:0] resume_held [NUM_CLASSES];        // slot shared with its next TLP

    logic       op_reload;
    logic       op_read;
    logic       op_last;
    logic       last_beat;
    logic [8:0] slot_select;
    logic       rotated;
    beat_op_t   op_new;

    logic       read_valid;                       // R stage: the macro read is in this cycle
    beat_op_t   read_op;
    logic       data_valid;                       // D stage: read data is on buf_rd_data
    beat_op_t   data_op;

    logic       read_commit;
    logic       issue;
    logic       inject;
    logic [1:0] queue_count;
    logic       queue_drain;
    logic [1:0] queue_left;

    assign last_beat = (beat_index == head.beats - 3'd1);
    assign rotated = (head.rot != 6'd0);
    assign op_reload = !head.kind && head.reload && !reload_done;
    assign op_read = !head.kind && !op_reload && (beat_index < head.reads);
    assign op_last = head.kind || (!op_reload && last_beat);

    always_comb begin
        if (op_reload) begin
            slot_select = resume_held[head.traffic_class[CLASS_BITS-1:0]];
        end else if ((beat_index == 3'd0) && head.first) begin
            slot_select = head.slot;
        end else if ((beat_index == 3'd0) && !reload_done && !(head.cont && read_valid && read_op.hold)) begin
            // The last slot read may be free again, so its link entry no longer counts
            slot_select = resume_next[head.traffic_class[CLASS_BITS-1:0]];
        end else begin
            slot_select = link_rd_next;
        end
    end

    always_comb begin
        op_new.read = op_read || op_reload;
        op_new.cpl = head.kind;
        op_new.hold = op_read && !head.last && last_beat;
        op_new.free_own = op_reload || (op_read && !(rotated && !head.last && last_beat));
        // A continued TLP releases the slot it shares with the TLP before, even if it reads nothing new
        op_new.free_held = !head.kind && !op_reload && (beat_index == 3'd0) && head.cont && rotated;
        op_new.slot = slot_select;
        op_new.held_slot = read_slot;
        op_new.lane.emit = !op_reload;
        op_new.lane.sop = !op_reload && (beat_index == 3'd0);
        op_new.lane.eop = !op_reload && last_beat;
        op_new.lane.retire = !head.kind && head.last && !op_reload && last_beat;
        op_new.lane.traffic_class = head.traffic_class;
        op_new.lane.rot = {4{head.rot}};
        op_new.lane.start_lane = (beat_index == 3'd0) ? head.addr[5:0] : 6'd0;
        op_new.lane.end_lane = last_beat ? head.end_lane : 7'd64;
        op_new.lane.addr_dw = head.addr[63:2];
        op_new.lane.tc = head.tc;
        op_new.lane.ro = head.ro;
        op_new.lane.dw_length = head.dw_length;
        op_new.lane.first_be = head.first_be;
        op_new.lane.last_be = head.last_be;
    end

    // The R stage may pass on only if the read queue can still take its data with no further drain.
    // In a cycle that the buffer gives to the writer (read_yield) the read is not made and repeats.
    assign queue_left = queue_count - {1'b0, queue_drain};
    assign read_commit = read_valid && !read_yield && ((queue_left + {1'b0, data_valid}) <= 2'd1);
    // A completion needs no read, so it enters the read queue directly when nothing is ahead of it
    assign inject = head_valid && head.kind && !read_valid && !data_valid && (queue_left <= 2'd1);
    assign issue = head_valid && !inject && (!read_valid || read_commit);
    assign grant_pop = (issue || inject) && op_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_index <= 3'd0;
            reload_done <= 1'b0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            if (grant_pop) begin
                beat_index <= 3'd0;
                reload_done <= 1'b0;
            end else if (issue && op_reload) begin
                reload_done <= 1'b1;
            end else if (issue) begin
                beat_index <= beat_index + 3'd1;
            end
            if (issue) begin
                read_valid <= 1'b1;
            end else if (read_commit) begin
                read_valid <= 1'b0;
            end
            data_valid <= read_commit;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_op <= op_new;
        end
        if (issue && op_new.read) begin
            read_slot <= slot_select;
        end
        if (read_commit) begin
            data_op <= read_op;
        end
        // Remember where a write stopped between two TLPs
        if (read_valid && read_op.hold) begin
            resume_next[read_op.lane.traffic_class[CLASS_BITS-1:0]] <= link_rd_next;
            resume_held[read_op.lane.traffic_class[CLASS_BITS-1:0]] <= read_slot;
        end
    end

    // Read and hold flags have done their work once the op leaves the R stage
    logic unused_data_flags;
    assign unused_data_flags = data_op.read ^ data_op.hold;

    assign buf_rd_valid = read_valid && read_op.read;
    assign buf_rd_slot = read_slot;
    assign link_rd_slot = read_slot;

    // SLOT RELEASE

    logic [8:0] free_queue [4];
    logic [8:0] free_queue_next [4];
    logic [2:0] free_class_queue [4];
    logic [2:0] free_class_queue_next [4];
    logic [2:0] free_count;
    logic [2:0] free_count_next;

    // Up to two releases join per cycle and one leaves, so the queue stays short
    always_comb begin
        free_queue_next = free_queue;
        free_class_queue_next = free_class_queue;
        free_count_next = free_count;
        if (free_count != 3'd0) begin
            for (int entry = 0; entry < 3; entry++) begin
                free_queue_next[entry] = free_queue[entry + 1];
                free_class_queue_next[entry] = free_class_queue[entry + 1];
            end
            free_count_next = free_count_next - 3'd1;
        end
        if (data_valid && data_op.free_own) begin
            free_queue_next[free_count_next[1:0]] = data_op.slot;
            free_class_queue_next[free_count_next[1:0]] = data_op.lane.traffic_class;
            free_count_next = free_count_next + 3'd1;
        end
        if (data_valid && data_op.free_held) begin
            free_queue_next[free_count_next[1:0]] = data_op.held_slot;
            free_class_queue_next[free_count_next[1:0]] = data_op.lane.traffic_class;
            free_count_next = free_count_next + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_count <= 3'd0;
        end else begin
            free_count <= free_count_next;
        end
    end

    always_ff @(posedge clk) begin
        free_queue <= free_queue_next;
        free_class_queue <= free_class_queue_next;
    end

    assign free_valid = (free_count != 3'd0);
    assign free_slot = free_queue[0];
    assign free_class = free_class_queue[0];

    // READ QUEUE

    logic         queue_in_valid;
    logic         queue_in_cpl;
    lane_op_t     queue_in_op;
    logic [511:0] queue_in_data;
    logic         queue_head_load;
    logic         queue_tail_load;
    logic         queue_head_clk;
    logic         queue_tail_clk;
    logic [511:0] queue_head_data;
    logic [511:0] queue_tail_data;
    lane_op_t     queue_head_op;
    lane_op_t     queue_tail_op;
    logic         rotate_valid;
    logic         rotate_move;

    assign queue_in_valid = data_valid || inject;
    assign queue_in_cpl = data_valid ? data_op.cpl : 1'b1;
    assign queue_in_op = data_valid ? data_op.lane : op_new.lane;
    assign queue_in_data = {buf_rd_data[511:128], queue_in_cpl ? cpl_data : buf_rd_data[127:0]};

    assign queue_drain = (queue_count != 2'd0) && (!rotate_valid || rotate_move);
    assign queue_head_load = ((queue_count == 2'd0) && queue_in_valid)
                             || (queue_drain && ((queue_count == 2'd2) || queue_in_valid));
    assign queue_tail_load = queue_in_valid
                             && (((queue_count == 2'd1) && !queue_drain) || ((queue_count == 2'd2) && queue_drain));

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            cpl_done <= 1'b0;
        end else begin
            queue_count <= queue_count - {1'b0, queue_drain} + {1'b0, queue_in_valid};
            cpl_done <= queue_in_valid && queue_in_cpl;
        end
    end

    hif_clock_gate u_queue_head_gate (
        .clk      (clk),
        .enable   (queue_head_load),
        .scan_en  (scan_en),
        .gated_clk(queue_head_clk)
    );

    hif_clock_gate u_queue_tail_gate (
        .clk      (clk),
        .enable   (queue_tail_load),
        .scan_en  (scan_en),
        .gated_clk(queue_tail_clk)
    );

    always_ff @(posedge queue_head_clk) begin
        if (queue_count == 2'd2) begin
            queue_head_data <= queue_tail_data;
            queue_head_op <= queue_tail_op;
        end else begin
            queue_head_data <= queue_in_data;
            queue_head_op <= queue_in_op;
        end
    end

    always_ff @(posedge queue_tail_clk) begin
        queue_tail_data <= queue_in_data;
        queue_tail_op <= queue_in_op;
    end

    // HALF ROTATION

    logic [1:0][31:0][7:0] queue_head_bytes;
    logic [1:0][31:0][7:0] half_rotated;
    logic [4:0]   rotate_source [32];
    logic [4:0]   rotate_source_high [32];
    logic [511:0] rotate_data;
    lane_op_t     rotate_op;
    logic         rotate_clk;

    // Each 32-byte half turns by rot mod 32 toward higher lanes
    assign queue_head_bytes = queue_head_data;

    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            rotate_source[lane] = 5'(lane) - queue_head_op.rot[lane / 16][4:0];
            rotate_source_high[lane] = 5'(lane) - queue_head_op.rot[2 + lane / 16][4:0];
            half_rotated[0][lane] = queue_head_bytes[0][rotate_source[lane]];
            half_rotated[1][lane] = queue_head_bytes[1][rotate_source_high[lane]];
        end
    end

    hif_clock_gate u_rotate_gate (
        .clk      (clk),
        .enable   (queue_drain),
        .scan_en  (scan_en),
        .gated_clk(rotate_clk)
    );

    always_ff @(posedge rotate_clk) begin
        rotate_data <= half_rotated;
        rotate_op <= queue_head_op;
    end

    // CROSS AND MERGE

    logic [1:0]   out_count;
    logic         out_write_pointer;
    logic         out_read_pointer;
    logic [15:0]  out_read_select;         // copies of the read pointer, one per 4-lane group
    logic         out_push;
    logic         out_pop;
    logic [31:0]  cross_other;
    logic [31:0]  cross_other_high;
    logic [511:0] crossed;
    logic [511:0] merged;
    logic [63:0]  strobe;
    logic [511:0] previous_data;
    logic         previous_clk;

    assign rotate_move = rotate_valid && ((out_count != 2'd2) || !rotate_op.emit);
    assign out_push = rotate_move && rotate_op.emit;

    always_ff @(posedge clk) begin
        if (reset) begin
            rotate_valid <= 1'b0;
        end else if (queue_drain) begin
            rotate_valid <= 1'b1;
        end else if (rotate_move) begin
            rotate_valid <= 1'b0;
        end
    end

    // A byte comes from the other half when its source wrapped across the half boundary
    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            cross_other[lane] = rotate_op.rot[lane / 16][5] ^ (5'(lane) < rotate_op.rot[lane / 16][4:0]);
            cross_other_high[lane] = rotate_op.rot[2 + lane / 16][5] ^ (5'(lane) < rotate_op.rot[2 + lane / 16][4:0]);
            crossed[8*lane +: 8] = cross_other[lane] ? rotate_data[256 + 8*lane +: 8] : rotate_data[8*lane +: 8];
            crossed[256 + 8*lane +: 8] = cross_other_high[lane] ? rotate_data[8*lane +: 8] : rotate_data[256 + 8*lane +: 8];
        end
    end

    // Lanes below the rotation come from the previous input beat of the write
    always_comb begin
        for (int lane = 0; lane < 64; lane++) begin
            merged[8*lane +: 8] = (6'(lane) < rotate_op.rot[lane / 16]) ? previous_data[8*lane +: 8] : crossed[8*lane +: 8];
            strobe[lane] = (6'(lane) >= rotate_op.start_lane) && (7'(lane) < rotate_op.end_lane);
        end
    end

    hif_clock_gate u_previous_gate (
        .clk      (clk),
        .enable   (rotate_move),
        .scan_en  (scan_en),
        .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_data <= crossed;
    end

    // OUTPUT SKID

    logic [1:0][511:0] out_data;
    logic [1:0][63:0]  out_strobe;
    logic [1:0]        out_sop;
    logic [1:0]        out_eop;
    logic [1:0]        out_retire;
    logic [1:0][2:0]   out_class;
    logic [1:0][61:0]  out_addr_dw;
    logic [1:0][2:0]   out_tc;
    logic [1:0]        out_ro;
    logic [1:0][6:0]   out_dw_length;
    logic [1:0][3:0]   out_first_be;
    logic [1:0][3:0]   out_last_be;

    // tx_ready moves only the pointers and the count, never an entry enable
    assign out_pop = tx_valid && tx_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_count <= 2'd0;
            out_write_pointer <= 1'b0;
            out_read_pointer <= 1'b0;
            out_read_select <= 16'd0;
            retire_valid <= 1'b0;
        end else begin
            out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
            if (out_push) begin
                out_write_pointer <= !out_write_pointer;
            end
            if (out_pop) begin
                out_read_pointer <= !out_read_pointer;
                out_read_select <= ~out_read_select;
            end
            retire_valid <= out_pop && out_retire[out_read_pointer];
        end
    end

    always_ff @(posedge clk) begin
        retire_class <= out_class[out_read_pointer];
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_out_entry
        logic         entry_clk;
        logic [511:0] entry_data;
        logic [63:0]  entry_strobe;
        logic         entry_sop;
        logic         entry_eop;
        logic         entry_retire;
        logic [2:0]   entry_class;
        logic [61:0]  entry_addr_dw;
        logic [2:0]   entry_tc;
        logic         entry_ro;
        logic [6:0]   entry_dw_length;
        logic [3:0]   entry_first_be;
        logic [3:0]   entry_last_be;

        hif_clock_gate u_out_gate (
            .clk      (clk),
            .enable   (reset || (out_push && (out_write_pointer == 1'(entry)))),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        // The packet marks are reset, so tx_sop and tx_eop are known while tx_valid is low
        always_ff @(posedge entry_clk) begin
            if (reset) begin
                entry_sop <= 1'b0;
                entry_eop <= 1'b0;
            end else begin
                entry_sop <= rotate_op.sop;
                entry_eop <= rotate_op.eop;
            end
        end

        always_ff @(posedge entry_clk) begin
            entry_data <= merged;
            entry_strobe <= strobe;
            entry_retire <= rotate_op.retire;
            entry_class <= rotate_op.traffic_class;
            // Header fields are zero on beats without sop, so tx_hdr needs no gate
            entry_addr_dw <= rotate_op.sop ? rotate_op.addr_dw : 62'd0;
            entry_tc <= rotate_op.sop ? rotate_op.tc : 3'd0;
            entry_ro <= rotate_op.sop && rotate_op.ro;
            entry_dw_length <= rotate_op.sop ? rotate_op.dw_length : 7'd0;
            entry_first_be <= rotate_op.sop ? rotate_op.first_be : 4'd0;
            entry_last_be <= rotate_op.sop ? rotate_op.last_be : 4'd0;
        end

        assign out_data[entry] = entry_data;
        assign out_strobe[entry] = entry_strobe;
        assign out_sop[entry] = entry_sop;
        assign out_eop[entry] = entry_eop;
        assign out_retire[entry] = entry_retire;
        assign out_class[entry] = entry_class;
        assign out_addr_dw[entry] = entry_addr_dw;
        assign out_tc[entry] = entry_tc;
        assign out_ro[entry] = entry_ro;
        assign out_dw_length[entry] = entry_dw_length;
        assign out_first_be[entry] = entry_first_be;
        assign out_last_be[entry] = entry_last_be;
    end

    // TRANSMIT PORT

    logic [31:0] header_dw0;
    logic [31:0] header_dw1;
    logic [31:0] header_dw2;
    logic [31:0] header_dw3;
    logic        sop_now;

    assign tx_valid = (out_count != 2'd0);
    assign sop_now = out_sop[out_read_pointer];
    assign tx_sop = sop_now;
    assign tx_eop = out_eop[out_read_pointer];

    // The data select is split by lane group, because one pointer would drive some 600 muxes
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            tx_data[32*group +: 32] = out_data[out_read_select[group]][32*group +: 32];
            tx_strb[4*group +: 4] = out_strobe[out_read_select[group]][4*group +: 4];
        end
    end

    // Memory write, 4 DW header, 64-bit address
    assign header_dw0 = {1'b0, sop_now, sop_now, 5'b00000, 1'b0, out_tc[out_read_pointer], 6'd0,
                         out_ro[out_read_pointer], 3'b000, 3'b000, out_dw_length[out_read_pointer]};
    assign header_dw1 = {16'd0, 8'd0, out_last_be[out_read_pointer], out_first_be[out_read_pointer]};
    assign header_dw2 = out_addr_dw[out_read_pointer][61:30];
    assign header_dw3 = {out_addr_dw[out_read_pointer][29:0], 2'b00};
    assign tx_hdr = {header_dw3, header_dw2, header_dw1, header_dw0};

endmodule
