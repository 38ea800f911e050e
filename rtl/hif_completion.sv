// Completion and interrupt queue, ordered release and the MSI-X table.
module hif_completion #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         scan_en,

    input  logic                         cpl_push_valid,
    input  logic                         cpl_push_kind,
    input  logic [15:0]                  cpl_push_tag,
    input  logic [2:0]                   cpl_push_tc,
    input  logic [63:0]                  cpl_push_addr,
    input  logic [4:0]                   cpl_push_len,
    input  logic [127:0]                 cpl_push_data,
    output logic                         cpl_room,

    input  logic [NUM_CLASSES-1:0]       oldest_valid,
    input  logic [NUM_CLASSES-1:0][15:0] oldest_tag,

    output logic                         cpl_req_valid,
    output logic [2:0]                   cpl_req_class,
    output logic [2:0]                   cpl_req_tc,
    output logic [63:0]                  cpl_req_addr,
    output logic [4:0]                   cpl_req_bytes,
    input  logic                         cpl_grant,
    output logic [127:0]                 cpl_data,
    input  logic                         cpl_done,

    output logic                         accept_enable,

    input  logic                         tbl_req,
    input  logic                         tbl_write,
    input  logic                         tbl_pba,
    input  logic [7:0]                   tbl_index,
    input  logic [1:0]                   tbl_dword,
    input  logic [31:0]                  tbl_wdata,
    output logic                         tbl_ack,
    output logic [31:0]                  tbl_rdata
);

    localparam int QUEUE_DEPTH = 128;

    // The stage may hold this many accepted writes that it has not pushed yet
    localparam int ROOM_MARGIN = 8;

    // Address and data zero, mask bit set
    localparam logic [127:0] INIT_VECTOR = 128'd1 << 96;

    // Pending search in groups of 16 vectors
    localparam int SEARCH_GROUPS = 16;

    typedef enum logic [1:0] {
        OUT_IDLE,
        OUT_REQUEST,
        OUT_WAIT_DONE
    } out_state_t;

    typedef enum logic [2:0] {
        TABLE_IDLE,
        TABLE_READ,
        TABLE_DATA,
        TABLE_WRITE,
        TABLE_REPLY,
        TABLE_RELEASE
    } table_state_t;

    function automatic logic [2:0] class_of(input logic [2:0] tc);
        if ({1'b0, tc} >= 4'(NUM_CLASSES)) begin
            return 3'(tc - 3'(NUM_CLASSES));
        end
        return tc;
    endfunction

    function automatic logic [3:0] first_set(input logic [15:0] bits);
        logic [3:0] position_found;
        position_found = 4'd0;
        for (int position = 15; position >= 0; position--) begin
            if (bits[position]) begin
                position_found = 4'(position);
            end
        end
        return position_found;
    endfunction

    // QUEUE POINTERS AND ENTRY MEMORIES

    logic [7:0]   write_pointer;   // entry index with wrap bit
    logic [7:0]   fetch_pointer;
    logic [7:0]   entry_count;
    logic         head_leave;
    logic         head_leave_delayed;
    logic [7:0]   entry_count_next;
    logic         fetch_pending;
    logic         fetch_bank;
    logic         fetch_valid;
    logic         fetch_start;
    logic         fetch_taken;
    logic [1:0]   entry_enable;
    logic [1:0]   entry_write;
    logic [5:0]   entry_address [2];
    logic [255:0] entry_read_data [2];
    logic [255:0] push_entry;

    // Entry word
    assign push_entry = {39'd0, cpl_push_kind, cpl_push_tag, cpl_push_tc, cpl_push_len, cpl_push_addr,
                         cpl_push_data};

    assign fetch_start = !fetch_valid
                      && !fetch_pending
                      && (fetch_pointer != write_pointer)
                      && !(cpl_push_valid && (write_pointer[0] == fetch_pointer[0]));

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            entry_write[bank] = cpl_push_valid && (write_pointer[0] == 1'(bank));
            entry_enable[bank] = entry_write[bank] || (fetch_start && (fetch_pointer[0] == 1'(bank)));
            entry_address[bank] = entry_write[bank] ? write_pointer[6:1] : fetch_pointer[6:1];
        end
    end

    hif_sram_64x256 u_entry_m0 (
        .clk       (clk),
        .enable    (entry_enable[0]),
        .write     (entry_write[0]),
        .address   (entry_address[0]),
        .write_data(push_entry),
        .read_data (entry_read_data[0])
    );

    hif_sram_64x256 u_entry_m1 (
        .clk       (clk),
        .enable    (entry_enable[1]),
        .write     (entry_write[1]),
        .address   (entry_address[1]),
        .write_data(push_entry),
        .read_data (entry_read_data[1])
    );

    // Entries leave the count a cycle late, which only delays cpl_room
    assign entry_count_next = entry_count + 8'(cpl_push_valid) - 8'(head_leave_delayed);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
            fetch_pointer <= 8'd0;
            entry_count <= 8'd0;
            head_leave_delayed <= 1'b0;
            cpl_room <= 1'b0;
            fetch_pending <= 1'b0;
            fetch_bank <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            if (cpl_push_valid) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (fetch_start) begin
                fetch_pointer <= fetch_pointer + 8'd1;
            end
            entry_count <= entry_count_next;
            head_leave_delayed <= head_leave;
            cpl_room <= (entry_count_next <= 8'(QUEUE_DEPTH - ROOM_MARGIN));
            fetch_pending <= fetch_start;
            fetch_bank <= fetch_pointer[0];
            if (fetch_pending) begin
                fetch_valid <= 1'b1;
            end else if (fetch_taken) begin
                fetch_valid <= 1'b0;
            end
        end
    end

    // FETCHED ENTRY

    logic         fetch_clk;
    logic [216:0] fetch_read_data;
    logic         fetch_kind;
    logic [15:0]  fetch_tag;
    logic [2:0]   fetch_tc;
    logic [4:0]   fetch_len;
    logic [63:0]  fetch_addr;
    logic [127:0] fetch_data;

    hif_clock_gate u_fetch_gate (
        .clk      (clk),
        .enable   (fetch_pending),
        .scan_en  (scan_en),
        .gated_clk(fetch_clk)
    );

    assign fetch_read_data = fetch_bank ? entry_read_data[1][216:0] : entry_read_data[0][216:0];

    always_ff @(posedge fetch_clk) begin
        fetch_data <= fetch_read_data[127:0];
        fetch_addr <= fetch_read_data[191:128];
        fetch_len <= fetch_read_data[196:192];
        fetch_tc <= fetch_read_data[199:197];
        fetch_tag <= fetch_read_data[215:200];
        fetch_kind <= fetch_read_data[216];
    end

    // MSI-X TABLE PORT

    table_state_t table_state;
    logic         table_start;
    logic         init_active;
    logic [7:0]   init_index;
    logic         lookup_start;
    logic         lookup_pending;
    logic         deferred_lookup_start;
    logic         deferred_lookup_pending;
    logic [7:0]   search_vector;
    logic         table_write_go;
    logic         table_port_busy;
    logic         msix_enable;
    logic         msix_write;
    logic [7:0]   msix_address;
    logic [127:0] msix_write_data;
    logic [127:0] msix_read_data;
    logic [127:0] table_entry;
    logic [127:0] table_merged;
    logic [31:0]  table_word;
    logic [3:0]   table_dword_select;   // one-hot, held for the access

    assign table_port_busy = init_active || (table_state == TABLE_READ) || (table_state == TABLE_WRITE);
    assign table_write_go = (table_state == TABLE_WRITE);

    always_comb begin
        msix_enable = 1'b0;
        msix_write = 1'b0;
        msix_address = fetch_data[7:0];
        msix_write_data = table_entry;
        if (init_active) begin
            msix_enable = 1'b1;
            msix_write = 1'b1;
            msix_address = init_index;
            msix_write_data = INIT_VECTOR;
        end else if (table_state == TABLE_READ) begin
            msix_enable = 1'b1;
            msix_address = tbl_index;
        end else if (table_write_go) begin
            msix_enable = 1'b1;
            msix_write = 1'b1;
            msix_address = tbl_index;
        end else if (lookup_start) begin
            msix_enable = 1'b1;
        end else if (deferred_lookup_start) begin
            msix_enable = 1'b1;
            msix_address = search_vector;
        end
    end

    hif_sram_256x128 u_msix (
        .clk       (clk),
        .enable    (msix_enable),
        .write     (msix_write),
        .address   (msix_address),
        .write_data(msix_write_data),
        .read_data (msix_read_data)
    );

    // Table initialisation
    always_ff @(posedge clk) begin
        if (reset) begin
            init_active <= 1'b1;
            init_index <= 8'd0;
            accept_enable <= 1'b0;
        end else if (init_active) begin
            init_index <= init_index + 8'd1;
            if (init_index == 8'hFF) begin
                init_active <= 1'b0;
                accept_enable <= 1'b1;
            end
        end
    end

    // Mask bits follow every table write, so the pending search needs no table read
    logic [255:0] mask_bits;

    always_ff @(posedge clk) begin
        for (int vector = 0; vector < 256; vector++) begin
            if (msix_write && (msix_address == 8'(vector))) begin
                mask_bits[vector] <= msix_write_data[96];
            end
        end
    end

    // HEAD REGISTER

    out_state_t   out_state;
    logic         out_select;      // 1 while the deferred interrupt owns the request
    logic         head_clk;
    logic         head_enable;
    logic         head_valid;
    logic         head_locked;
    logic         head_load_completion;
    logic         head_load_interrupt;
    logic         head_kind;
    logic [15:0]  head_tag;
    logic [2:0]   head_tc;
    logic [2:0]   head_class;
    logic [63:0]  head_addr;
    logic [4:0]   head_bytes;
    logic [127:0] head_data;
    logic [7:0]   head_vector;
    logic         head_mask;
    logic         head_kind_next;
    logic [15:0]  head_tag_next;
    logic [2:0]   head_tc_next;
    logic [2:0]   head_class_next;
    logic [63:0]  head_addr_next;
    logic [4:0]   head_bytes_next;
    logic [127:0] head_data_next;
    logic [7:0]   head_vector_next;
    logic         head_mask_next;
    logic         head_patch;
    logic         head_index_hit;     // tbl_index equals head_vector
    logic         fetch_index_hit;    // tbl_index equals the fetched vector

    assign head_load_completion = fetch_valid && !fetch_kind && !head_valid;
    assign lookup_start = fetch_valid && fetch_kind && !head_valid && !lookup_pending && !table_port_busy;
    assign head_load_interrupt = lookup_pending;
    assign fetch_taken = head_load_completion || head_load_interrupt;
    // The builder takes the fields from the grant on, so they freeze there
    assign head_locked = !out_select && ((out_state == OUT_WAIT_DONE) || ((out_state == OUT_REQUEST) && cpl_grant));

    // tbl_index holds from the request to the reply, so its compares are registered to keep them off the
    // patch enables
    always_ff @(posedge clk) begin
        head_index_hit <= (head_vector_next == tbl_index);
        fetch_index_hit <= (fetch_data[7:0] == tbl_index);
    end

    // A write to the vector also lands on a table read in flight for the head
    assign head_patch = table_write_go
                     && ((head_valid && head_kind && !head_locked && head_index_hit)
                      || (head_load_interrupt && fetch_index_hit));

    // Next head, with a table write to its vector applied in the same cycle
    always_comb begin
        head_kind_next = head_kind;
        head_tag_next = head_tag;
        head_tc_next = head_tc;
        head_class_next = head_class;
        head_addr_next = head_addr;
        head_bytes_next = head_bytes;
        head_data_next = head_data;
        head_vector_next = head_vector;
        head_mask_next = head_mask;
        if (head_load_completion || head_load_interrupt) begin
            head_kind_next = fetch_kind;
            head_tag_next = fetch_tag;
            head_tc_next = fetch_tc;
            head_class_next = class_of(fetch_tc);
            head_vector_next = fetch_data[7:0];
        end
        if (head_load_completion) begin
            head_addr_next = fetch_addr;
            head_bytes_next = fetch_len;
            head_data_next = fetch_data;
            head_mask_next = 1'b0;
        end
        if (head_load_interrupt) begin
            head_addr_next = {msix_read_data[63:2], 2'b00};
            head_bytes_next = 5'd4;
            head_data_next = {96'd0, msix_read_data[95:64]};
            head_mask_next = msix_read_data[96];
        end
        if (head_patch) begin
            if (table_dword_select[0]) begin
                head_addr_next[31:0] = table_word;
            end
            if (table_dword_select[1]) begin
                head_addr_next[63:32] = table_word;
            end
            if (table_dword_select[2]) begin
                head_data_next[31:0] = table_word;
            end
            if (table_dword_select[3]) begin
                head_mask_next = table_word[0];
            end
        end
    end

    assign head_enable = head_load_completion || head_load_interrupt || table_write_go;

    hif_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_enable),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_kind <= head_kind_next;
        head_tag <= head_tag_next;
        head_tc <= head_tc_next;
        head_class <= head_class_next;
        head_addr <= head_addr_next;
        head_bytes <= head_bytes_next;
        head_data <= head_data_next;
        head_vector <= head_vector_next;
        head_mask <= head_mask_next;
    end

    // PENDING BITS

    logic [255:0] pending_bits;
    logic         pending_set;
    logic         pending_clear;

    // PENDING SEARCH

    logic [255:0]                ready_bits;      // pending and unmasked
    logic [SEARCH_GROUPS-1:0]    group_ready;
    logic [SEARCH_GROUPS-1:0][3:0] group_first;
    logic [3:0]                  first_group;
    logic                        search_valid;
    logic                        search_event;
    logic [1:0]                  search_settle;
    logic                        search_quiet;

    assign ready_bits = pending_bits & ~mask_bits;

    // Lowest ready vector in two registered steps: first within each group, then across the groups
    always_ff @(posedge clk) begin
        if (reset) begin
            group_ready <= '0;
            search_valid <= 1'b0;
        end else begin
            for (int group = 0; group < SEARCH_GROUPS; group++) begin
                group_ready[group] <= |ready_bits[16 * group +: 16];
            end
            search_valid <= |group_ready;
        end
    end

    assign first_group = first_set(group_ready);

    always_ff @(posedge clk) begin
        for (int group = 0; group < SEARCH_GROUPS; group++) begin
            group_first[group] <= first_set(ready_bits[16 * group +: 16]);
        end
        search_vector <= {first_group, group_first[first_group]};
    end

    // A pending clear or a mask write reaches the result two cycles later, and the slot must not load a
    // vector that the result still shows from before it
    assign search_event = pending_clear || (table_write_go && table_dword_select[3]);
    assign search_quiet = (search_settle == 2'b00);

    always_ff @(posedge clk) begin
        if (reset) begin
            search_settle <= 2'b00;
        end else begin
            search_settle <= {search_settle[0], search_event};
        end
    end

    // DEFERRED INTERRUPT OF AN UNMASKED PENDING VECTOR

    logic        deferred_valid;
    logic        deferred_busy;
    logic        deferred_requesting; // the request is the deferred interrupt's
    logic        deferred_granted;
    logic        deferred_locked;
    logic        deferred_load;
    logic [7:0]  deferred_vector;
    logic [63:0] deferred_addr;
    logic [31:0] deferred_data;
    logic        deferred_mask;
    logic [63:0] deferred_addr_next;
    logic [31:0] deferred_data_next;
    logic        deferred_mask_next;
    logic        deferred_patch;
    logic        deferred_index_hit;  // tbl_index equals deferred_vector
    logic        search_index_hit;    // tbl_index equals search_vector

    assign deferred_busy = deferred_valid || deferred_lookup_pending;
    assign deferred_lookup_start = !deferred_busy && search_valid && search_quiet && !table_port_busy && !lookup_start;
    assign deferred_load = deferred_lookup_pending;

    always_ff @(posedge clk) begin
        if (deferred_lookup_start) begin
            deferred_vector <= search_vector;
        end
    end

    always_ff @(posedge clk) begin
        deferred_index_hit <= (deferred_vector == tbl_index);
        search_index_hit <= (search_vector == tbl_index);
    end

    // The builder takes the fields from the grant on. The lock has its own registers to keep the wide
    // output select off the patch enables
    assign deferred_locked = deferred_granted || (deferred_requesting && cpl_grant);

    // A write to the vector also lands on the slot's table read in flight
    assign deferred_patch = table_write_go
                         && ((deferred_valid && !deferred_locked && deferred_index_hit)
                          || (deferred_load && search_index_hit));

    always_comb begin
        deferred_addr_next = deferred_addr;
        deferred_data_next = deferred_data;
        deferred_mask_next = deferred_mask;
        if (deferred_load) begin
            deferred_addr_next = {msix_read_data[63:2], 2'b00};
            deferred_data_next = msix_read_data[95:64];
            deferred_mask_next = msix_read_data[96];
        end
        if (deferred_patch) begin
            if (table_dword_select[0]) begin
                deferred_addr_next[31:0] = table_word;
            end
            if (table_dword_select[1]) begin
                deferred_addr_next[63:32] = table_word;
            end
            if (table_dword_select[2]) begin
                deferred_data_next = table_word;
            end
            if (table_dword_select[3]) begin
                deferred_mask_next = table_word[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (deferred_load || deferred_patch) begin
            deferred_addr <= deferred_addr_next;
            deferred_data <= deferred_data_next;
            deferred_mask <= deferred_mask_next;
        end
    end

    // RELEASE

    logic [NUM_CLASSES-1:0][15:0] tag_distance;
    logic [NUM_CLASSES-1:0] head_blocked;
    logic                   head_go;
    logic                   head_drop;
    logic                   head_release;
    logic                   deferred_go;
    logic                   deferred_drop;
    logic                   deferred_release;
    logic                   deferred_leave;
    logic                   out_finish;
    logic                   out_withdraw;
    logic                   out_leave;
    logic                   table_write_ahead;
    logic                   head_write_ahead;
    logic                   deferred_write_ahead;

    // A class blocks the head while its oldest write has an earlier tag
    always_comb begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
            tag_distance[c] = oldest_tag[c] - head_tag;
            head_blocked[c] = oldest_valid[c] && tag_distance[c][15];
        end
    end

    // The deferred interrupt goes ahead of the head, also while the search still has a vector for it
    assign deferred_go = (out_state == OUT_IDLE) && deferred_valid && !table_write_go;
    assign deferred_drop = deferred_go && deferred_mask;
    assign deferred_release = deferred_go && !deferred_mask;

    assign head_go = (out_state == OUT_IDLE) && !deferred_busy && !search_valid && search_quiet && head_valid
                  && !table_write_go && !(|head_blocked);
    assign head_drop = head_go && head_kind && head_mask;
    assign head_release = head_go && !(head_kind && head_mask);

    assign out_finish = ((out_state == OUT_REQUEST) && cpl_grant && cpl_done)
                     || ((out_state == OUT_WAIT_DONE) && cpl_done);

    // A requested interrupt whose vector gets masked before the grant leaves as if dropped at release
    assign out_withdraw = (out_state == OUT_REQUEST) && !cpl_grant && (out_select ? deferred_mask : (head_kind && head_mask));
    assign out_leave = out_finish || out_withdraw;
    assign head_leave = head_drop || (out_leave && !out_select);
    assign deferred_leave = deferred_drop || (out_leave && out_select);

    // The arbiter picks on cpl_req_valid in the same cycle, so the request is lowered one cycle ahead of a
    // table write to its vector and stays low in the reply cycle, when a new mask bit withdraws it
    assign table_write_ahead = tbl_write && ((table_state == TABLE_DATA) || (table_state == TABLE_WRITE));
    assign head_write_ahead = table_write_ahead && head_kind && head_index_hit;
    assign deferred_write_ahead = table_write_ahead && deferred_index_hit;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_state <= OUT_IDLE;
            out_select <= 1'b0;
            cpl_req_valid <= 1'b0;
            head_valid <= 1'b0;
            lookup_pending <= 1'b0;
            deferred_lookup_pending <= 1'b0;
            deferred_valid <= 1'b0;
            deferred_requesting <= 1'b0;
            deferred_granted <= 1'b0;
        end else begin
            case (out_state)
                OUT_IDLE: begin
                    if (deferred_release) begin
                        out_state <= OUT_REQUEST;
                        out_select <= 1'b1;
                        cpl_req_valid <= !deferred_write_ahead;
                    end else if (head_release) begin
                        out_state <= OUT_REQUEST;
                        out_select <= 1'b0;
                        cpl_req_valid <= !head_write_ahead;
                    end
                end
                OUT_REQUEST: begin
                    if (cpl_grant) begin
                        cpl_req_valid <= 1'b0;
                        out_state <= cpl_done ? OUT_IDLE : OUT_WAIT_DONE;
                    end else if (out_withdraw) begin
                        cpl_req_valid <= 1'b0;
                        out_state <= OUT_IDLE;
                    end else begin
                        cpl_req_valid <= out_select ? !deferred_write_ahead : !head_write_ahead;
                    end
                end
                default: begin
                    if (cpl_done) begin
                        out_state <= OUT_IDLE;
                    end
                end
            endcase

            if (head_load_completion || head_load_interrupt) begin
                head_valid <= 1'b1;
            end else if (head_leave) begin
                head_valid <= 1'b0;
            end
            lookup_pending <= lookup_start;

            deferred_lookup_pending <= deferred_lookup_start;
            if (deferred_load) begin
                deferred_valid <= 1'b1;
            end else if (deferred_leave) begin
                deferred_valid <= 1'b0;
            end
            if (deferred_release) begin
                deferred_requesting <= 1'b1;
            end else if (cpl_grant || out_withdraw) begin
                deferred_requesting <= 1'b0;
            end
            if (deferred_load) begin
                deferred_granted <= 1'b0;
            end else if (pending_clear) begin
                deferred_granted <= 1'b1;
            end
        end
    end

    // Requester outputs
    assign cpl_req_class = out_select ? 3'd0 : head_class;
    assign cpl_req_tc = out_select ? 3'd0 : head_tc;
    assign cpl_req_addr = out_select ? deferred_addr : head_addr;
    assign cpl_req_bytes = out_select ? 5'd4 : head_bytes;
    assign cpl_data = out_select ? {96'd0, deferred_data} : head_data;

    // Pending bit updates

    // A dropped or withdrawn deferred interrupt keeps its pending bit, which is cleared only at the grant
    assign pending_set = head_drop || (out_withdraw && !out_select);
    assign pending_clear = deferred_requesting && cpl_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_bits <= 256'd0;
        end else begin
            for (int vector = 0; vector < 256; vector++) begin
                if (pending_set && (head_vector == 8'(vector))) begin
                    pending_bits[vector] <= 1'b1;
                end else if (pending_clear && (deferred_vector == 8'(vector))) begin
                    pending_bits[vector] <= 1'b0;
                end
            end
        end
    end

    // TABLE AND PBA ACCESS

    // tbl_req is a level from the register unit. An access starts once the table is initialised, so a
    // request that falls while it waits is never carried out
    assign table_start = (table_state == TABLE_IDLE) && tbl_req && (tbl_pba || !init_active);

    // Access decode, taken when the access starts
    always_ff @(posedge clk) begin
        if (reset) begin
            table_dword_select <= 4'd0;
        end else if (table_start) begin
            table_dword_select <= 4'd1 << tbl_dword;
        end
    end

    always_ff @(posedge clk) begin
        if (table_start) begin
            case (tbl_dword)
                2'd0: table_word <= {tbl_wdata[31:2], 2'b00};
                2'd3: table_word <= {31'd0, tbl_wdata[0]};
                default: table_word <= tbl_wdata;
            endcase
        end
    end

    always_comb begin
        table_merged = msix_read_data;
        for (int dword = 0; dword < 4; dword++) begin
            if (table_dword_select[dword]) begin
                table_merged[32 * dword +: 32] = table_word;
            end
        end
    end

    // A write keeps the merged entry for the write cycle
    always_ff @(posedge clk) begin
        if (table_state == TABLE_DATA) begin
            table_entry <= tbl_write ? table_merged : msix_read_data;
        end
    end

    // A request withdrawn during the access gets no acknowledge, and a new one starts only after it fell
    always_ff @(posedge clk) begin
        if (reset) begin
            table_state <= TABLE_IDLE;
            tbl_ack <= 1'b0;
            tbl_rdata <= 32'd0;
        end else begin
            tbl_ack <= 1'b0;
            case (table_state)
                TABLE_IDLE: begin
                    if (table_start) begin
                        table_state <= tbl_pba ? TABLE_REPLY : TABLE_READ;
                    end
                end
                TABLE_READ: begin
                    table_state <= TABLE_DATA;
                end
                TABLE_DATA: begin
                    table_state <= tbl_write ? TABLE_WRITE : TABLE_REPLY;
                end
                TABLE_WRITE: begin
                    table_state <= TABLE_REPLY;
                end
                TABLE_REPLY: begin
                    tbl_ack <= tbl_req;
                    if (tbl_pba) begin
                        tbl_rdata <= pending_bits[32 * tbl_index[2:0] +: 32];
                    end else if (tbl_write) begin
                        tbl_rdata <= table_word;
                    end else begin
                        tbl_rdata <= table_entry[32 * tbl_dword +: 32];
                    end
                    table_state <= TABLE_RELEASE;
                end
                default: begin
                    if (!tbl_req) begin
                        table_state <= TABLE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
