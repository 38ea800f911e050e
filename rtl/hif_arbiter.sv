// Per-class credit check, TLP cutting and weighted round robin for the transmit path.
module hif_arbiter #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                          clk,
    input  logic                          reset,

    // FLOW CONTROL
    input  logic                          fc_valid,
    input  logic [2:0]                    fc_tc,
    input  logic [7:0]                    fc_ph,
    input  logic [11:0]                   fc_pd,
    output logic                          fc_ready,
    input  logic [NUM_CLASSES-1:0][7:0]   weight,

    // WINDOW
    input  logic [NUM_CLASSES-1:0]        head_valid,
    input  logic [NUM_CLASSES-1:0][63:0]  head_addr,
    input  logic [NUM_CLASSES-1:0][13:0]  head_len,
    input  logic [NUM_CLASSES-1:0]        head_ro,
    input  logic [NUM_CLASSES-1:0][2:0]   head_tc,
    input  logic [NUM_CLASSES-1:0][15:0]  head_tag,
    input  logic [NUM_CLASSES-1:0][8:0]   head_slot,
    output logic [NUM_CLASSES-1:0]        head_pop,
    input  logic [NUM_CLASSES-1:0]        issue_room,

    // COMPLETION REQUESTER
    input  logic                          cpl_req_valid,
    input  logic [2:0]                    cpl_req_class,
    input  logic [2:0]                    cpl_req_tc,
    input  logic [63:0]                   cpl_req_addr,
    input  logic [4:0]                    cpl_req_bytes,
    output logic                          cpl_grant,

    // GRANT
    output logic                          grant_valid,
    output logic                          grant_kind,
    output logic [2:0]                    grant_class,
    output logic [2:0]                    grant_tc,
    output logic [63:0]                   grant_addr,
    output logic [8:0]                    grant_bytes,
    output logic [13:0]                   grant_offset,
    output logic [5:0]                    grant_rot,
    output logic                          grant_first,
    output logic                          grant_last,
    output logic                          grant_cont,
    output logic [8:0]                    grant_slot,
    output logic [15:0]                   grant_tag,
    output logic                          grant_ro,
    input  logic                          grant_room
);

    localparam int INDEX_BITS = $clog2(NUM_CLASSES);

    // CREDIT RETURNS
    logic                  return_valid;
    logic [INDEX_BITS-1:0] return_class;
    logic [7:0]            return_header;
    logic [11:0]           return_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            fc_ready <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            fc_ready <= 1'b1;
            return_valid <= fc_valid && fc_ready;
        end
    end

    always_ff @(posedge clk) begin
        return_class <= INDEX_BITS'(int'(fc_tc) >= NUM_CLASSES ? int'(fc_tc) - NUM_CLASSES : int'(fc_tc));
        return_header <= fc_ph;
        return_data <= fc_pd;
    end

    // STATE
    logic [NUM_CLASSES-1:0][11:0] header_credit;
    logic [NUM_CLASSES-1:0][15:0] data_credit;
    logic                         debit_valid;      // grant of the cycle before
    logic [INDEX_BITS-1:0]        debit_class;
    logic [4:0]                   debit_data;
    logic [NUM_CLASSES-1:0]       cover_one;        // covers the head TLP
    logic [NUM_CLASSES-1:0]       cover_two;        // covers it and a maximal TLP
    logic [4:0]                   completion_span;  // DWs of the completion TLP
    logic [4:0]                   completion_need;  // data credits that it uses
    logic [NUM_CLASSES-1:0]       completion_one;
    logic [NUM_CLASSES-1:0]       completion_two;

    logic [NUM_CLASSES-1:0]       loaded;
    logic [NUM_CLASSES-1:0][63:0] tlp_addr;
    logic [NUM_CLASSES-1:0][13:0] tlp_offset;
    logic [NUM_CLASSES-1:0][8:0]  tlp_bytes;
    logic [NUM_CLASSES-1:0][4:0]  tlp_need;
    logic [NUM_CLASSES-1:0][2:0]  tlp_beats;
    logic [NUM_CLASSES-1:0][13:0] tlp_rest;         // bytes of the write after this TLP
    logic [NUM_CLASSES-1:0]       tlp_first;
    logic [NUM_CLASSES-1:0]       tlp_last;
    logic [NUM_CLASSES-1:0][15:0] write_tag;        // fields of the write being cut
    logic [NUM_CLASSES-1:0][8:0]  write_slot;
    logic [NUM_CLASSES-1:0]       write_ro;
    logic [NUM_CLASSES-1:0][2:0]  write_tc;
    logic [NUM_CLASSES-1:0][5:0]  write_rot;

    logic                         continue_valid;   // write granted last has more TLPs
    logic [INDEX_BITS-1:0]        continue_class;
    logic                         previous_open;    // previous grant was a non-last data TLP
    logic [INDEX_BITS-1:0]        previous_class;
    logic [INDEX_BITS-1:0]        pointer;
    localparam logic signed [10:0] DEBT_LIMIT = 11'sd128;
    logic signed [10:0]           deficit [NUM_CLASSES];

    // HEAD SETUP AND NEXT TLP
    logic [NUM_CLASSES-1:0]       debit_here;
    logic [NUM_CLASSES-1:0]       return_here;
    logic [NUM_CLASSES-1:0][11:0] available_header;
    logic [NUM_CLASSES-1:0][15:0] available_data;
    logic [NUM_CLASSES-1:0][4:0]  stage_need;

    logic [NUM_CLASSES-1:0]       setup;
    logic [NUM_CLASSES-1:0]       setup_fits;
    logic [NUM_CLASSES-1:0][8:0]  setup_room;
    logic [NUM_CLASSES-1:0][8:0]  setup_bytes;
    logic [NUM_CLASSES-1:0][4:0]  setup_need;
    logic [NUM_CLASSES-1:0][2:0]  setup_beats;
    logic [NUM_CLASSES-1:0][13:0] setup_rest;

    logic [NUM_CLASSES-1:0]       advance_whole;
    logic [NUM_CLASSES-1:0][13:0] advance_offset;
    logic [NUM_CLASSES-1:0][8:0]  advance_bytes;
    logic [NUM_CLASSES-1:0][4:0]  advance_need;
    logic [NUM_CLASSES-1:0][2:0]  advance_beats;
    logic [NUM_CLASSES-1:0][13:0] advance_rest;

    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            debit_here[c] = debit_valid && int'(debit_class) == c;
            return_here[c] = return_valid && int'(return_class) == c;
            available_header[c] = header_credit[c] - 12'(debit_here[c]);
            available_data[c] = data_credit[c] - (debit_here[c] ? {11'd0, debit_data} : 16'd0);

            // first TLP ends at the next 256-byte boundary or the end of the write
            setup[c] = !loaded[c] && head_valid[c];
            setup_room[c] = 9'd256 - {1'b0, head_addr[c][7:0]};
            setup_fits[c] = head_len[c] <= {5'd0, setup_room[c]};
            if (setup_fits[c]) begin
                setup_bytes[c] = head_len[c][8:0];
                setup_need[c] = 5'(({7'd0, head_addr[c][1:0]} + head_len[c][8:0] + 9'd15) >> 4);
                setup_beats[c] = 3'(({3'd0, head_addr[c][5:0]} + head_len[c][8:0] + 9'd63) >> 6);
            end else begin
                setup_bytes[c] = setup_room[c];
                setup_need[c] = 5'd16 - {1'b0, head_addr[c][7:4]};
                setup_beats[c] = 3'd4 - {1'b0, head_addr[c][7:6]};
            end
            setup_rest[c] = head_len[c] - {5'd0, setup_bytes[c]};
            stage_need[c] = setup[c] ? setup_need[c] : tlp_need[c];

            // later TLPs start on a 256-byte boundary
            advance_whole[c] = tlp_rest[c] >= 14'd256;
            advance_offset[c] = tlp_offset[c] + {5'd0, tlp_bytes[c]};
            if (advance_whole[c]) begin
                advance_bytes[c] = 9'd256;
                advance_need[c] = 5'd16;
                advance_beats[c] = 3'd4;
                advance_rest[c] = tlp_rest[c] - 14'd256;
            end else begin
                advance_bytes[c] = tlp_rest[c][8:0];
                advance_need[c] = 5'(({1'b0, tlp_rest[c][7:0]} + 9'd15) >> 4);
                advance_beats[c] = 3'(({1'b0, tlp_rest[c][7:0]} + 9'd63) >> 6);
                advance_rest[c] = 14'd0;
            end
        end
    end

    // STAGE A
    always_ff @(posedge clk) begin
        if (reset) begin
            header_credit <= '0;
            data_credit <= '0;
            cover_one <= '0;
            cover_two <= '0;
            completion_one <= '0;
            completion_two <= '0;
        end else begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                header_credit[c] <= available_header[c] + (return_here[c] ? {4'd0, return_header} : 12'd0);
                data_credit[c] <= available_data[c] + (return_here[c] ? {4'd0, return_data} : 16'd0);
                cover_one[c] <= available_header[c] != 12'd0 && available_data[c] >= {11'd0, stage_need[c]};
                cover_two[c] <= available_header[c] >= 12'd2 && available_data[c] >= {11'd0, stage_need[c]} + 16'd16;
                completion_one[c] <= available_header[c] != 12'd0 && available_data[c] >= 16'd2;
                completion_two[c] <= available_header[c] >= 12'd2 && available_data[c] >= 16'd18;
            end
        end
    end

    // STAGE B
    logic [NUM_CLASSES-1:0]       data_ready;
    logic [NUM_CLASSES-1:0]       credit_ready;
    logic [NUM_CLASSES-1:0]       positive;         // deficit left in this round
    logic [NUM_CLASSES-1:0]       holding;
    logic signed [10:0]           share [NUM_CLASSES];
    logic signed [10:0]           refilled [NUM_CLASSES];
    logic signed [10:0]           deficit_next [NUM_CLASSES];
    logic                         continue_pick;
    logic                         completion_ready;
    logic                         completion_pick;
    logic                         round_try;
    logic                         hungry_found;
    logic [INDEX_BITS-1:0]        hungry_winner;
    logic                         ready_found;
    logic [INDEX_BITS-1:0]        ready_winner;
    logic                         refill;
    logic                         round_pick;
    logic                         data_pick;
    logic [INDEX_BITS-1:0]        data_class;
    logic [INDEX_BITS-1:0]        completion_class;
    logic [2*NUM_CLASSES-1:0]     hungry;
    logic [2*NUM_CLASSES-1:0]     ready_twice;
    logic [NUM_CLASSES-1:0]       granted;
    logic [NUM_CLASSES-1:0]       chain;
    logic [NUM_CLASSES-1:0]       load_head;
    logic                         step_valid;
    logic [63:0]                  step_addr;
    logic                         step_bypass;

    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            // the class granted in the cycle before needs room for one more TLP
            credit_ready[c] = debit_here[c] ? cover_two[c] : cover_one[c];
            data_ready[c] = loaded[c] && credit_ready[c] && (!tlp_first[c] || issue_room[c]);
            positive[c] = deficit[c] > 0;
            // a class loading its next write, or waiting only for issue room, keeps the round open
            holding[c] = positive[c] && (setup[c] || (loaded[c] && tlp_first[c] && credit_ready[c] && !issue_room[c]));
            share[c] = signed'({3'd0, weight[c] == 8'd0 ? 8'd1 : weight[c]});
            refilled[c] = (positive[c] ? 11'sd0 : deficit[c]) + share[c];
        end

        // priority: the open write, then the completion, then round robin
        continue_pick = grant_room && continue_valid && data_ready[continue_class];
        completion_class = cpl_req_class[INDEX_BITS-1:0];
        // The check asks for two data credits, the most that 16 bytes can span, but the debit is what
        // the TLP uses, since the controller returns no more than that
        completion_span = 5'((7'(cpl_req_addr[1:0]) + 7'(cpl_req_bytes) + 7'd3) >> 2);
        completion_need = (completion_span > 5'd4) ? 5'd2 : 5'd1;
        completion_ready = debit_here[completion_class] ? completion_two[completion_class]
                                                        : completion_one[completion_class];
        completion_pick = grant_room && !continue_pick && cpl_req_valid && !cpl_grant && completion_ready;
        round_try = grant_room && !continue_pick && !completion_pick;

        // deficit round robin, searching from the class granted last
        hungry = {data_ready & positive, data_ready & positive};
        ready_twice = {data_ready, data_ready};
        hungry_found = 1'b0;
        hungry_winner = pointer;
        ready_found = 1'b0;
        ready_winner = pointer;
        for (int i = 0; i < NUM_CLASSES; i++) begin
            if (!hungry_found && hungry[int'(pointer) + i]) begin
                hungry_found = 1'b1;
                hungry_winner = INDEX_BITS'(int'(pointer) + i >= NUM_CLASSES ? int'(pointer) + i - NUM_CLASSES : int'(pointer) + i);
            end
            if (!ready_found && ready_twice[int'(pointer) + i]) begin
                ready_found = 1'b1;
                ready_winner = INDEX_BITS'(int'(pointer) + i >= NUM_CLASSES ? int'(pointer) + i - NUM_CLASSES : int'(pointer) + i);
            end
        end

        // A new round starts when no ready class has deficit left, and its first grant goes in the same cycle.
        // While a class with deficit loads its next write the round stays open, but a ready class is still
        // granted on credit, so the output never waits for the load.
        refill = round_try && !hungry_found && !(|holding) && ready_found;
        round_pick = round_try && (hungry_found || ready_found);
        data_pick = continue_pick || round_pick;
        if (continue_pick) begin
            data_class = continue_class;
        end else if (hungry_found) begin
            data_class = hungry_winner;
        end else begin
            data_class = ready_winner;
        end

        // One incrementer steps the address of the class granted in the cycle before
        step_valid = grant_valid && !grant_kind && !grant_last;
        step_addr = {grant_addr[63:8] + 56'd1, 8'd0};
        step_bypass = step_valid && grant_class == 3'(data_class);

        for (int c = 0; c < NUM_CLASSES; c++) begin
            granted[c] = data_pick && int'(data_class) == c;
            deficit_next[c] = refill ? refilled[c] : deficit[c];
            if (granted[c]) begin
                deficit_next[c] = deficit_next[c] - signed'({8'd0, tlp_beats[c]});
            end

            // An empty class forgets its balance, and debt stops at DEBT_LIMIT beats. Otherwise a class
            // that ran alone, or sent long writes back to back, would be starved once others return.
            if (!loaded[c] && !head_valid[c]) begin
                deficit_next[c] = 11'sd0;
            end else if (deficit_next[c] < -DEBT_LIMIT) begin
                deficit_next[c] = -DEBT_LIMIT;
            end

            // The head was popped at the first TLP, so the last TLP of a longer write loads the next head at once
            chain[c] = granted[c] && tlp_last[c] && !tlp_first[c] && head_valid[c];
            load_head[c] = setup[c] || chain[c];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            loaded <= '0;
            continue_valid <= 1'b0;
            previous_open <= 1'b0;
            pointer <= '0;
            for (int c = 0; c < NUM_CLASSES; c++) begin
                deficit[c] <= 11'sd0;
            end
            debit_valid <= 1'b0;
            grant_valid <= 1'b0;
            cpl_grant <= 1'b0;
            head_pop <= '0;
        end else begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                if (granted[c] && tlp_last[c] && !chain[c]) begin
                    loaded[c] <= 1'b0;
                end else if (setup[c]) begin
                    loaded[c] <= 1'b1;
                end
                deficit[c] <= deficit_next[c];
                head_pop[c] <= granted[c] && tlp_first[c];
            end
            if (data_pick) begin
                continue_valid <= !tlp_last[data_class];
                continue_class <= data_class;
                previous_open <= !tlp_last[data_class];
                previous_class <= data_class;
            end else if (completion_pick) begin
                previous_open <= 1'b0;
            end
            if (round_pick) begin
                pointer <= data_class;
            end
            debit_valid <= data_pick || completion_pick;
            grant_valid <= data_pick || completion_pick;
            cpl_grant <= completion_pick;
        end
    end

    // TLP REGISTERS
    always_ff @(posedge clk) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            if (load_head[c]) begin
                tlp_addr[c] <= head_addr[c];
            end else if (step_valid && int'(grant_class) == c) begin
                tlp_addr[c] <= step_addr;
            end
            if (load_head[c]) begin
                write_tag[c] <= head_tag[c];
                write_slot[c] <= head_slot[c];
                write_ro[c] <= head_ro[c];
                write_tc[c] <= head_tc[c];
                write_rot[c] <= head_addr[c][5:0];
                tlp_offset[c] <= 14'd0;
                tlp_bytes[c] <= setup_bytes[c];
                tlp_need[c] <= setup_need[c];
                tlp_beats[c] <= setup_beats[c];
                tlp_rest[c] <= setup_rest[c];
                tlp_first[c] <= 1'b1;
                tlp_last[c] <= setup_fits[c];
            end else if (granted[c]) begin
                tlp_offset[c] <= advance_offset[c];
                tlp_bytes[c] <= advance_bytes[c];
                tlp_need[c] <= advance_need[c];
                tlp_beats[c] <= advance_beats[c];
                tlp_rest[c] <= advance_rest[c];
                tlp_first[c] <= 1'b0;
                tlp_last[c] <= !advance_whole[c] || tlp_rest[c] == 14'd256;
            end
        end
    end

    // GRANT REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            grant_kind <= 1'b0;
            grant_first <= 1'b0;
            grant_last <= 1'b0;
            grant_cont <= 1'b0;
        end else if (completion_pick) begin
            grant_kind <= 1'b1;
            grant_first <= 1'b1;
            grant_last <= 1'b1;
            grant_cont <= 1'b0;
        end else if (data_pick) begin
            grant_kind <= 1'b0;
            grant_first <= tlp_first[data_class];
            grant_last <= tlp_last[data_class];
            grant_cont <= !tlp_first[data_class] && previous_open && previous_class == data_class;
        end
    end

    always_ff @(posedge clk) begin
        if (completion_pick) begin
            debit_class <= completion_class;
            debit_data <= completion_need;
            grant_class <= cpl_req_class;
            grant_tc <= cpl_req_tc;
            grant_addr <= cpl_req_addr;
            grant_bytes <= {4'd0, cpl_req_bytes};
            grant_offset <= 14'd0;
            grant_rot <= cpl_req_addr[5:0];
            grant_slot <= 9'd0;
            grant_tag <= 16'd0;
            grant_ro <= 1'b0;
        end else if (data_pick) begin
            debit_class <= data_class;
            debit_data <= tlp_need[data_class];
            grant_class <= 3'(data_class);
            grant_tc <= write_tc[data_class];
            grant_addr <= step_bypass ? step_addr : tlp_addr[data_class];
            grant_bytes <= tlp_bytes[data_class];
            grant_offset <= tlp_offset[data_class];
            grant_rot <= write_rot[data_class];
            grant_slot <= write_slot[data_class];
            grant_tag <= write_tag[data_class];
            grant_ro <= write_ro[data_class];
        end
    end

endmodule
