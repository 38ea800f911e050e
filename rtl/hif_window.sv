// Per-class write queues with descriptor prefetch and issued-tag tracking.
module hif_window #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                          clk,
    input  logic                          reset,

    // STAGE
    input  logic                          desc_wr_valid,
    input  logic                          desc_wr_bank,
    input  logic [7:0]                    desc_wr_line,
    input  logic [127:0]                  desc_wr_data,
    output logic                          desc_wr_hold,
    input  logic                          push_valid,
    input  logic [2:0]                    push_class,
    input  logic [8:0]                    push_slot,
    input  logic [15:0]                   push_tag,
    output logic [NUM_CLASSES-1:0]        class_room,
    output logic                          tag_room,
    input  logic [15:0]                   next_tag,

    // ARBITER
    output logic [NUM_CLASSES-1:0]        head_valid,
    output logic [NUM_CLASSES-1:0][63:0]  head_addr,
    output logic [NUM_CLASSES-1:0][13:0]  head_len,
    output logic [NUM_CLASSES-1:0]        head_ro,
    output logic [NUM_CLASSES-1:0][2:0]   head_tc,
    output logic [NUM_CLASSES-1:0][15:0]  head_tag,
    output logic [NUM_CLASSES-1:0][8:0]   head_slot,
    input  logic [NUM_CLASSES-1:0]        head_pop,
    output logic [NUM_CLASSES-1:0]        issue_room,

    // RETIREMENT
    input  logic                          retire_valid,
    input  logic [2:0]                    retire_class,
    output logic [NUM_CLASSES-1:0]        oldest_valid,
    output logic [NUM_CLASSES-1:0][15:0]  oldest_tag
);

    // Stop tag assignment at this distance behind next_tag. It lies four under 2^15 - 16, since
    // next_tag and tag_room are registered and up to three more writes start before the stall.
    localparam logic [15:0] TAG_SPREAD = 16'd32748;
    localparam int INDEX_BITS = $clog2(NUM_CLASSES);

    // WINDOW MEMORIES
    logic [7:0]                          window_enable;
    logic [7:0]                          window_write;
    logic [7:0][7:0]                     window_address;
    logic [7:0][31:0]                    window_write_data;
    logic [7:0][31:0]                    window_read_data;
    logic [NUM_CLASSES-1:0][1:0]         pair_enable;
    logic [NUM_CLASSES-1:0][1:0]         pair_write;
    logic [NUM_CLASSES-1:0][1:0][7:0]    pair_address;
    logic [NUM_CLASSES-1:0][31:0]        pair_write_data;

    for (genvar m = 0; m < 8; m++) begin : g_window_memory
        localparam int OWNER = m % NUM_CLASSES;
        localparam int MEMBER = m / NUM_CLASSES;

        assign window_enable[m] = pair_enable[OWNER][MEMBER];
        assign window_write[m] = pair_write[OWNER][MEMBER];
        assign window_address[m] = pair_address[OWNER][MEMBER];
        assign window_write_data[m] = pair_write_data[OWNER];
    end

    hif_sram_256x32 u_window_m0 (
        .clk       (clk),
        .enable    (window_enable[0]),
        .write     (window_write[0]),
        .address   (window_address[0]),
        .write_data(window_write_data[0]),
        .read_data (window_read_data[0])
    );

    hif_sram_256x32 u_window_m1 (
        .clk       (clk),
        .enable    (window_enable[1]),
        .write     (window_write[1]),
        .address   (window_address[1]),
        .write_data(window_write_data[1]),
        .read_data (window_read_data[1])
    );

    hif_sram_256x32 u_window_m2 (
        .clk       (clk),
        .enable    (window_enable[2]),
        .write     (window_write[2]),
        .address   (window_address[2]),
        .write_data(window_write_data[2]),
        .read_data (window_read_data[2])
    );

    hif_sram_256x32 u_window_m3 (
        .clk       (clk),
        .enable    (window_enable[3]),
        .write     (window_write[3]),
        .address   (window_address[3]),
        .write_data(window_write_data[3]),
        .read_data (window_read_data[3])
    );

    hif_sram_256x32 u_window_m4 (
        .clk       (clk),
        .enable    (window_enable[4]),
        .write     (window_write[4]),
        .address   (window_address[4]),
        .write_data(window_write_data[4]),
        .read_data (window_read_data[4])
    );

    hif_sram_256x32 u_window_m5 (
        .clk       (clk),
        .enable    (window_enable[5]),
        .write     (window_write[5]),
        .address   (window_address[5]),
        .write_data(window_write_data[5]),
        .read_data (window_read_data[5])
    );

    hif_sram_256x32 u_window_m6 (
        .clk       (clk),
        .enable    (window_enable[6]),
        .write     (window_write[6]),
        .address   (window_address[6]),
        .write_data(window_write_data[6]),
        .read_data (window_read_data[6])
    );

    hif_sram_256x32 u_window_m7 (
        .clk       (clk),
        .enable    (window_enable[7]),
        .write     (window_write[7]),
        .address   (window_address[7]),
        .write_data(window_write_data[7]),
        .read_data (window_read_data[7])
    );

    // DESCRIPTOR MEMORIES
    logic [1:0]                          desc_enable;
    logic [1:0]                          desc_write;
    logic [1:0][7:0]                     desc_address;
    logic [1:0][127:0]                   desc_read_data;

    hif_sram_256x128 u_desc_m0 (
        .clk       (clk),
        .enable    (desc_enable[0]),
        .write     (desc_write[0]),
        .address   (desc_address[0]),
        .write_data(desc_wr_data),
        .read_data (desc_read_data[0])
    );

    hif_sram_256x128 u_desc_m1 (
        .clk       (clk),
        .enable    (desc_enable[1]),
        .write     (desc_write[1]),
        .address   (desc_address[1]),
        .write_data(desc_wr_data),
        .read_data (desc_read_data[1])
    );

    // DESCRIPTOR PORT ARBITRATION
    logic [NUM_CLASSES-1:0]              desc_request;
    logic [NUM_CLASSES-1:0][8:0]         request_slot;
    logic [NUM_CLASSES-1:0]              desc_issue;
    logic [1:0][2:0]                     bank_pointer;
    logic [1:0][2:0]                     bank_winner;
    logic [1:0][NUM_CLASSES-1:0]         bank_request;
    logic [1:0][2*NUM_CLASSES-1:0]       bank_request_twice;
    logic [1:0]                          bank_found;
    logic [1:0]                          bank_busy;
    logic [1:0]                          bank_issue;
    logic [1:0]                          bank_blocked;
    logic [1:0]                          bank_waited;
    logic [1:0]                          landing_valid;
    logic [1:0][2:0]                     landing_class;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                bank_request[b][c] = desc_request[c] && request_slot[c][8] == b[0];
            end
            bank_found[b] = 1'b0;
            bank_winner[b] = bank_pointer[b];
            for (int i = 0; i < NUM_CLASSES; i++) begin
                // The pointer stays below NUM_CLASSES, so the index fits the doubled request vector
                if (!bank_found[b] && bank_request_twice[b][(INDEX_BITS + 1)'(bank_pointer[b][INDEX_BITS-1:0]) + (INDEX_BITS + 1)'(i)]) begin
                    bank_found[b] = 1'b1;
                    bank_winner[b] = 3'(int'(bank_pointer[b]) + i >= NUM_CLASSES ? int'(bank_pointer[b]) + i - NUM_CLASSES
                                                                              : int'(bank_pointer[b]) + i);
                end
            end
            // A stage write always wins the port, so a write that ignores the hold delays the read and loses nothing
            bank_busy[b] = desc_wr_valid && desc_wr_bank == b[0];
            bank_issue[b] = bank_found[b] && !bank_busy[b];
            bank_blocked[b] = bank_found[b] && bank_busy[b];
            desc_enable[b] = bank_busy[b] || bank_issue[b];
            desc_write[b] = bank_busy[b];
            desc_address[b] = bank_busy[b] ? desc_wr_line : request_slot[bank_winner[b][INDEX_BITS-1:0]][7:0];
        end
        for (int c = 0; c < NUM_CLASSES; c++) begin
            desc_issue[c] = desc_request[c] && bank_issue[request_slot[c][8]] && int'(bank_winner[request_slot[c][8]]) == c;
        end
    end

    assign bank_request_twice[0] = {bank_request[0], bank_request[0]};
    assign bank_request_twice[1] = {bank_request[1], bank_request[1]};

    // A read that loses the port twice in a row takes it from the stage for one cycle, never two in a row.
    // Holding after the first loss would stall streams of two-beat writes, whose second beat leaves the port
    // free anyway. A stage that samples the hold when it commits a write frees the port a cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_pointer <= '0;
            bank_waited <= '0;
            landing_valid <= '0;
            desc_wr_hold <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (bank_issue[b]) begin
                    bank_pointer[b] <= (int'(bank_winner[b]) == NUM_CLASSES - 1) ? 3'd0 : bank_winner[b] + 3'd1;
                end
            end
            bank_waited <= bank_blocked;
            landing_valid <= bank_issue;
            desc_wr_hold <= |(bank_blocked & bank_waited) && !desc_wr_hold;
        end
    end

    always_ff @(posedge clk) begin
        landing_class <= bank_winner;
    end

    // TAG SPREAD
    always_ff @(posedge clk) begin
        if (reset) begin
            tag_room <= 1'b0;
        end else begin
            tag_room <= 1'b1;
            for (int c = 0; c < NUM_CLASSES; c++) begin
                if (oldest_valid[c] && next_tag - oldest_tag[c] >= TAG_SPREAD) begin
                    tag_room <= 1'b0;
                end
            end
        end
    end

    // PER-CLASS QUEUES
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
        localparam bit PAIRED = c + NUM_CLASSES < 8;
        localparam logic [9:0] ROOM_LIMIT = PAIRED ? 10'd504 : 10'd248;

        logic        push_here;
        logic        pop_here;
        logic        retire_here;

        // queue in the window memories
        logic [8:0]  read_pointer;
        logic [8:0]  write_pointer;
        logic [9:0]  memory_count;
        logic        read_pending;          // memory read issued last cycle
        logic        read_member;
        logic        write_member;
        logic [7:0]  read_line;
        logic [7:0]  write_line;
        logic [31:0] member_read_data;

        // write buffer in front of the memories
        logic        buffer_valid;
        logic [8:0]  buffer_slot;
        logic [15:0] buffer_tag;

        // fetched queue entries waiting for a descriptor read
        logic [1:0]       fetch_count;
        logic [1:0][8:0]  fetch_slot;
        logic [1:0][15:0] fetch_tag;
        logic [15:0]      last_fetched_tag;

        // prefetched heads
        logic [2:0]       entry_valid;
        logic [2:0]       entry_ready;      // descriptor loaded
        logic [2:0][8:0]  entry_slot;
        logic [2:0][15:0] entry_tag;
        logic [2:0][63:0] entry_addr;
        logic [2:0][13:0] entry_len;
        logic [2:0]       entry_ro;
        logic [2:0][2:0]  entry_tc;

        // issued and not retired
        logic [7:0][15:0] issued_tag;
        logic [2:0]       issued_read;
        logic [2:0]       issued_write;
        logic [3:0]       issued_count;

        logic [9:0]  write_count;           // pushed and not popped

        logic        memory_empty;
        logic        fetch_room;
        logic        bypass_ready;
        logic        do_read;
        logic        do_drain;
        logic        take_buffer;
        logic        take_push;
        logic        load_buffer;
        logic        land;
        logic [8:0]  land_slot;
        logic [15:0] land_tag;
        logic        fetch_pop;
        logic [1:0]  fetch_left;

        logic             desc_land;
        logic [127:0]     desc_data;
        logic [1:0]       entry_kept;
        logic [2:0]       next_valid;
        logic [2:0]       next_ready;
        logic [2:0][8:0]  next_slot;
        logic [2:0][15:0] next_tag_entry;
        logic [2:0][63:0] next_addr;
        logic [2:0][13:0] next_len;
        logic [2:0]       next_ro;
        logic [2:0][2:0]  next_tc;

        logic [3:0]  issued_count_next;
        logic [15:0] issued_head_next;
        logic [15:0] queue_head;
        logic [9:0]  write_count_next;

        assign push_here = push_valid && int'(push_class) == c;
        assign pop_here = head_pop[c];
        assign retire_here = retire_valid && int'(retire_class) == c;

        // Paired classes interleave entries over their two memories
        assign read_member = PAIRED ? read_pointer[0] : 1'b0;
        assign write_member = PAIRED ? write_pointer[0] : 1'b0;
        assign read_line = PAIRED ? read_pointer[8:1] : read_pointer[7:0];
        assign write_line = PAIRED ? write_pointer[8:1] : write_pointer[7:0];

        if (PAIRED) begin : g_pair
            logic read_pending_member;

            always_ff @(posedge clk) begin
                read_pending_member <= read_member;
            end

            assign member_read_data = read_pending_member ? window_read_data[c + NUM_CLASSES] : window_read_data[c];
        end else begin : g_single
            assign member_read_data = window_read_data[c];
        end

        // FETCH CONTROL
        always_comb begin
            memory_empty = memory_count == 10'd0;
            fetch_room = {1'b0, fetch_count} + {2'd0, read_pending} < 3'd2;
            bypass_ready = !read_pending && fetch_count != 2'd2;
            do_read = 1'b0;
            do_drain = 1'b0;
            take_buffer = 1'b0;
            take_push = 1'b0;
            load_buffer = 1'b0;
            if (!memory_empty) begin
                // A push into a full buffer forces the drain and the read waits
                do_read = fetch_room && !(push_here && buffer_valid && read_member == write_member);
                do_drain = buffer_valid && (push_here || !(do_read && read_member == write_member));
                load_buffer = push_here;
            end else if (buffer_valid) begin
                take_buffer = bypass_ready;
                do_drain = !bypass_ready && push_here;
                load_buffer = push_here;
            end else begin
                take_push = push_here && bypass_ready;
                load_buffer = push_here && !bypass_ready;
            end
        end

        always_comb begin
            for (int j = 0; j < 2; j++) begin
                pair_enable[c][j] = (do_read && int'(read_member) == j) || (do_drain && int'(write_member) == j);
                pair_write[c][j] = do_drain && int'(write_member) == j;
                pair_address[c][j] = pair_write[c][j] ? write_line : read_line;
            end
        end

        assign pair_write_data[c] = {7'd0, buffer_slot, buffer_tag};

        // FETCH REGISTERS
        always_comb begin
            land = read_pending || take_buffer || take_push;
            if (read_pending) begin
                land_slot = member_read_data[24:16];
                land_tag = member_read_data[15:0];
            end else if (take_buffer) begin
                land_slot = buffer_slot;
                land_tag = buffer_tag;
            end else begin
                land_slot = push_slot;
                land_tag = push_tag;
            end
            fetch_pop = desc_issue[c];
            fetch_left = fetch_count - 2'(fetch_pop);
        end

        assign desc_request[c] = fetch_count != 2'd0 && (!entry_valid[2] || pop_here);
        assign request_slot[c] = fetch_slot[0];

        always_ff @(posedge clk) begin
            if (reset) begin
                read_pointer <= '0;
                write_pointer <= '0;
                memory_count <= '0;
                read_pending <= 1'b0;
                buffer_valid <= 1'b0;
                fetch_count <= '0;
                last_fetched_tag <= '0;
            end else begin
                read_pointer <= read_pointer + 9'(do_read);
                write_pointer <= write_pointer + 9'(do_drain);
                memory_count <= memory_count + 10'(do_drain) - 10'(do_read);
                read_pending <= do_read;
                buffer_valid <= load_buffer || (buffer_valid && !do_drain && !take_buffer);
                fetch_count <= fetch_left + 2'(land);
                if (land) begin
                    last_fetched_tag <= land_tag;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (load_buffer) begin
                buffer_slot <= push_slot;
                buffer_tag <= push_tag;
            end
            if (land && fetch_left == 2'd0) begin
                fetch_slot[0] <= land_slot;
                fetch_tag[0] <= land_tag;
            end else if (fetch_pop) begin
                fetch_slot[0] <= fetch_slot[1];
                fetch_tag[0] <= fetch_tag[1];
            end
            if (land && fetch_left == 2'd1) begin
                fetch_slot[1] <= land_slot;
                fetch_tag[1] <= land_tag;
            end
        end

        // PREFETCH ENTRIES
        always_comb begin
            desc_land = (landing_valid[0] && int'(landing_class[0]) == c)
                     || (landing_valid[1] && int'(landing_class[1]) == c);
            desc_data = (landing_valid[0] && int'(landing_class[0]) == c) ? desc_read_data[0] : desc_read_data[1];

            // shift out the popped head
            if (pop_here) begin
                next_valid = {1'b0, entry_valid[2:1]};
                next_ready = {1'b0, entry_ready[2:1]};
                next_slot = {9'd0, entry_slot[2:1]};
                next_tag_entry = {16'd0, entry_tag[2:1]};
                next_addr = {64'd0, entry_addr[2:1]};
                next_len = {14'd0, entry_len[2:1]};
                next_ro = {1'b0, entry_ro[2:1]};
                next_tc = {3'd0, entry_tc[2:1]};
            end else begin
                next_valid = entry_valid;
                next_ready = entry_ready;
                next_slot = entry_slot;
                next_tag_entry = entry_tag;
                next_addr = entry_addr;
                next_len = entry_len;
                next_ro = entry_ro;
                next_tc = entry_tc;
            end
            entry_kept = 2'(next_valid[0]) + 2'(next_valid[1]) + 2'(next_valid[2]);

            // descriptor lands in the one entry still waiting for it
            for (int k = 0; k < 3; k++) begin
                if (desc_land && next_valid[k] && !next_ready[k]) begin
                    next_ready[k] = 1'b1;
                    next_addr[k] = desc_data[63:0];
                    next_len[k] = desc_data[77:64];
                    next_ro[k] = desc_data[78];
                    next_tc[k] = desc_data[81:79];
                end
            end

            // allocate behind the last entry
            for (int k = 0; k < 3; k++) begin
                if (desc_issue[c] && int'(entry_kept) == k) begin
                    next_valid[k] = 1'b1;
                    next_ready[k] = 1'b0;
                    next_slot[k] = fetch_slot[0];
                    next_tag_entry[k] = fetch_tag[0];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                entry_valid <= '0;
                entry_ready <= '0;
            end else begin
                entry_valid <= next_valid;
                entry_ready <= next_ready;
            end
        end

        always_ff @(posedge clk) begin
            entry_slot <= next_slot;
            entry_tag <= next_tag_entry;
            entry_addr <= next_addr;
            entry_len <= next_len;
            entry_ro <= next_ro;
            entry_tc <= next_tc;
        end

        // The arbiter sees the second entry in the cycle it pops the first
        always_comb begin
            if (pop_here) begin
                head_valid[c] = entry_valid[1] && entry_ready[1];
                head_addr[c] = entry_addr[1];
                head_len[c] = entry_len[1];
                head_ro[c] = entry_ro[1];
                head_tc[c] = entry_tc[1];
                head_tag[c] = entry_tag[1];
                head_slot[c] = entry_slot[1];
            end else begin
                head_valid[c] = entry_valid[0] && entry_ready[0];
                head_addr[c] = entry_addr[0];
                head_len[c] = entry_len[0];
                head_ro[c] = entry_ro[0];
                head_tc[c] = entry_tc[0];
                head_tag[c] = entry_tag[0];
                head_slot[c] = entry_slot[0];
            end
        end

        // ISSUED TAGS AND OLDEST WRITE
        always_comb begin
            issued_count_next = issued_count + 4'(pop_here) - 4'(retire_here);
            if (issued_count == 4'd0 || (issued_count == 4'd1 && retire_here)) begin
                issued_head_next = entry_tag[0];
            end else if (retire_here) begin
                issued_head_next = issued_tag[issued_read + 3'd1];
            end else begin
                issued_head_next = issued_tag[issued_read];
            end

            // Behind the flops only a lower bound is known
            if (entry_valid[0]) begin
                queue_head = entry_tag[0];
            end else if (fetch_count != 2'd0) begin
                queue_head = fetch_tag[0];
            end else if (read_pending || !memory_empty) begin
                queue_head = last_fetched_tag;
            end else if (buffer_valid) begin
                queue_head = buffer_tag;
            end else begin
                queue_head = push_tag;
            end

            write_count_next = write_count + 10'(push_here) - 10'(pop_here);
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                issued_read <= '0;
                issued_write <= '0;
                issued_count <= '0;
                write_count <= '0;
                issue_room[c] <= 1'b0;
                class_room[c] <= 1'b0;
                oldest_valid[c] <= 1'b0;
            end else begin
                issued_read <= issued_read + 3'(retire_here);
                issued_write <= issued_write + 3'(pop_here);
                issued_count <= issued_count_next;
                write_count <= write_count_next;
                issue_room[c] <= issued_count_next != 4'd8;
                class_room[c] <= write_count_next <= ROOM_LIMIT;
                oldest_valid[c] <= issued_count_next != 4'd0 || write_count_next != 10'd0;
            end
        end

        always_ff @(posedge clk) begin
            if (pop_here) begin
                issued_tag[issued_write] <= entry_tag[0];
            end
            oldest_tag[c] <= issued_count_next != 4'd0 ? issued_head_next : queue_head;
        end
    end

endmodule
