// APB registers, sensor alarm and the crossings to the core clock.
module hif_regs #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                        pclk,
    input  logic                        preset,
    input  logic                        scan_en,

    input  logic                        apb_psel,
    input  logic                        apb_penable,
    input  logic                        apb_pwrite,
    input  logic [12:0]                 apb_paddr,
    input  logic [31:0]                 apb_pwdata,
    output logic [31:0]                 apb_prdata,
    output logic                        apb_pready,
    output logic                        apb_pslverr,

    output logic                        sensor_en,
    input  logic [9:0]                  sensor_temp,
    input  logic [7:0]                  sensor_droop,
    output logic                        sensor_alarm,

    input  logic                        clk,
    input  logic                        reset,
    input  logic                        core_in_reset,

    output logic [NUM_CLASSES-1:0][7:0] weight,

    output logic                        tbl_req,
    output logic                        tbl_write,
    output logic                        tbl_pba,
    output logic [7:0]                  tbl_index,
    output logic [1:0]                  tbl_dword,
    output logic [31:0]                 tbl_wdata,
    input  logic                        tbl_ack,
    input  logic [31:0]                 tbl_rdata,

    input  logic                        seq_error_event,
    input  logic                        kind_error_event
);

    localparam logic [31:0] ID_VALUE = 32'h4D48_4946;
    localparam logic [7:0] WEIGHT_DEFAULT = 8'd16;
    localparam logic [9:0] TEMP_LIMIT_DEFAULT = 10'h3C0;
    localparam logic [7:0] DROOP_LIMIT_DEFAULT = 8'hC0;

    // Word addresses
    localparam logic [10:0] WORD_ID = 11'h000;
    localparam logic [10:0] WORD_CONFIG = 11'h001;
    localparam logic [10:0] WORD_STATUS = 11'h002;
    localparam logic [10:0] WORD_WEIGHT = 11'h004;
    localparam logic [10:0] WORD_SENSOR_LIMIT = 11'h010;
    localparam logic [10:0] WORD_SENSOR = 11'h011;
    localparam logic [10:0] WORD_ALARM = 11'h012;
    localparam logic [10:0] WORD_SENSOR_CTRL = 11'h013;

    // SYNCHRONIZERS INTO PCLK

    logic       core_in_reset_sync;
    logic       table_ack_sync;
    logic       weight_ack_sync;
    logic       clear_ack_sync;
    logic [1:0] error_flags_sync;
    logic       table_ack_core;
    logic       weight_ack_core;
    logic       clear_ack_core;
    logic [1:0] error_flags;

    hif_sync u_core_reset_sync (
        .clk     (pclk),
        .reset   (preset),
        .data_in (core_in_reset),
        .data_out(core_in_reset_sync)
    );

    hif_sync u_table_ack_sync (
        .clk     (pclk),
        .reset   (preset),
        .data_in (table_ack_core),
        .data_out(table_ack_sync)
    );

    hif_sync u_weight_ack_sync (
        .clk     (pclk),
        .reset   (preset),
        .data_in (weight_ack_core),
        .data_out(weight_ack_sync)
    );

    hif_sync u_clear_ack_sync (
        .clk     (pclk),
        .reset   (preset),
        .data_in (clear_ack_core),
        .data_out(clear_ack_sync)
    );

    // The flags live in the core, so their synchronizers run through an APB reset and the first access after
    // it reads the core value
    hif_sync u_seq_error_sync (
        .clk     (pclk),
        .reset   (1'b0),
        .data_in (error_flags[0]),
        .data_out(error_flags_sync[0])
    );

    hif_sync u_kind_error_sync (
        .clk     (pclk),
        .reset   (1'b0),
        .data_in (error_flags[1]),
        .data_out(error_flags_sync[1])
    );

    // APB DECODE

    typedef enum logic [1:0] {
        APB_IDLE,
        APB_TABLE_START,
        APB_TABLE_WAIT
    } apb_state_t;

    apb_state_t  apb_state;
    logic [10:0] setup_word;
    logic        setup;
    logic        setup_table;
    logic        access_done;
    logic [10:0] access_word;
    logic        access_write;
    logic        bank_write;
    logic        status_write;
    logic        alarm_write;
    logic        weight_write;
    logic [31:0] register_read;
    logic        access_weight;
    logic [1:0]  sensor_alarm_bits;

    assign setup_word = apb_paddr[12:2];
    // A transfer whose setup cycle fell inside the APB reset is taken up in its access cycle
    assign setup = apb_psel && (apb_state == APB_IDLE) && !apb_pready;

    // MSI-X table from 0x1000, PBA words at 0x800
    assign setup_table = apb_paddr[12] || (apb_paddr[12:5] == 8'h40);

    assign access_done = apb_psel && apb_penable && apb_pready;
    assign access_weight = (access_word >= WORD_WEIGHT) && (access_word < WORD_WEIGHT + 11'(NUM_CLASSES));
    assign bank_write = access_done && access_write
                     && (access_weight || (access_word == WORD_SENSOR_LIMIT) || (access_word == WORD_SENSOR_CTRL));
    assign weight_write = access_done && access_write && access_weight;
    assign status_write = access_done && access_write && (access_word == WORD_STATUS);
    assign alarm_write = access_done && access_write && (access_word == WORD_ALARM);

    // REGISTER BANK

    logic                        bank_clk;
    logic [NUM_CLASSES-1:0][7:0] weight_register;
    logic [9:0]                  temp_limit;
    logic [7:0]                  droop_limit;
    logic                        sensor_enable;

    hif_clock_gate u_bank_gate (
        .clk      (pclk),
        .enable   (preset || bank_write),
        .scan_en  (scan_en),
        .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        if (preset) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                weight_register[c] <= WEIGHT_DEFAULT;
            end
            temp_limit <= TEMP_LIMIT_DEFAULT;
            droop_limit <= DROOP_LIMIT_DEFAULT;
            sensor_enable <= 1'b1;
        end else if (bank_write) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                if (access_word == WORD_WEIGHT + 11'(c)) begin
                    weight_register[c] <= apb_pwdata[7:0];
                end
            end
            if (access_word == WORD_SENSOR_LIMIT) begin
                temp_limit <= apb_pwdata[9:0];
                droop_limit <= apb_pwdata[23:16];
            end
            if (access_word == WORD_SENSOR_CTRL) begin
                sensor_enable <= apb_pwdata[0];
            end
        end
    end

    assign sensor_en = sensor_enable;

    // Read multiplexer
    always_comb begin
        register_read = 32'd0;
        case (setup_word)
            WORD_ID: register_read = ID_VALUE;
            WORD_CONFIG: register_read = 32'(NUM_CLASSES);
            WORD_STATUS: register_read = {23'd0, core_in_reset_sync, 6'd0, error_flags_sync & ~clear_hide};
            WORD_SENSOR_LIMIT: register_read = {8'd0, droop_limit, 6'd0, temp_limit};
            WORD_SENSOR: register_read = {8'd0, sensor_droop, 6'd0, sensor_temp};
            WORD_ALARM: register_read = {30'd0, sensor_alarm_bits};
            WORD_SENSOR_CTRL: register_read = {31'd0, sensor_enable};
            default: begin
                for (int c = 0; c < NUM_CLASSES; c++) begin
                    if (setup_word == WORD_WEIGHT + 11'(c)) begin
                        register_read = {24'd0, weight_register[c]};
                    end
                end
            end
        endcase
    end

    // SENSOR ALARM

    logic [1:0] sensor_alarm_next;
    logic       sample_taken;
    logic [1:0] sample_over;

    // The macro registered a sample at the last edge when its enable was high then
    assign sample_over[0] = sample_taken && (sensor_temp >= temp_limit);
    assign sample_over[1] = sample_taken && (sensor_droop >= droop_limit);
    assign sensor_alarm_next = (sensor_alarm_bits & ~({2{alarm_write}} & apb_pwdata[1:0])) | sample_over;

    always_ff @(posedge pclk) begin
        if (preset) begin
            sample_taken <= 1'b0;
            sensor_alarm_bits <= 2'b00;
            sensor_alarm <= 1'b0;
        end else begin
            sample_taken <= sensor_enable;
            sensor_alarm_bits <= sensor_alarm_next;
            sensor_alarm <= |sensor_alarm_next;
        end
    end

    // APB TRANSFER AND TABLE REQUEST

    logic        table_req;
    logic        table_write_bundle;
    logic        table_pba_bundle;
    logic [7:0]  table_index_bundle;
    logic [1:0]  table_dword_bundle;
    logic [31:0] table_wdata_bundle;
    logic [31:0] table_rdata_core;

    always_ff @(posedge pclk) begin
        if (preset) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            access_word <= 11'd0;
            access_write <= 1'b0;
            table_req <= 1'b0;
        end else begin
            if (access_done) begin
                apb_pready <= 1'b0;
                apb_pslverr <= 1'b0;
            end

            case (apb_state)
                APB_IDLE: begin
                    if (setup) begin
                        access_word <= setup_word;
                        access_write <= apb_pwrite;
                        if (!setup_table) begin
                            apb_pready <= 1'b1;
                            apb_prdata <= apb_pwrite ? 32'd0 : register_read;
                        end else if (core_in_reset_sync) begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= 1'b1;
                            apb_prdata <= 32'd0;
                        end else begin
                            apb_state <= APB_TABLE_START;
                        end
                    end
                end
                APB_TABLE_START: begin
                    if (core_in_reset_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                        apb_state <= APB_IDLE;
                    end else if (!table_ack_sync) begin
                        table_req <= 1'b1;
                        apb_state <= APB_TABLE_WAIT;
                    end
                end
                default: begin
                    if (table_ack_sync) begin
                        apb_pready <= 1'b1;
                        apb_prdata <= table_rdata_core;
                        table_req <= 1'b0;
                        apb_state <= APB_IDLE;
                    end else if (core_in_reset_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                        table_req <= 1'b0;
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // Table bundle, held from before the request until the next access
    always_ff @(posedge pclk) begin
        if (setup && setup_table) begin
            table_write_bundle <= apb_pwrite;
            table_pba_bundle <= !apb_paddr[12];
            table_index_bundle <= apb_paddr[12] ? apb_paddr[11:4] : {5'd0, apb_paddr[4:2]};
            table_dword_bundle <= apb_paddr[12] ? apb_paddr[3:2] : 2'd0;
            table_wdata_bundle <= apb_pwdata;
        end
    end

    // WEIGHT AND STATUS CLEAR REQUESTS

    logic                        weight_send;
    logic                        weight_req;
    logic [NUM_CLASSES-1:0][7:0] weight_bundle;
    logic [1:0]                  clear_pending;
    logic                        clear_req;
    logic [1:0]                  clear_bundle;
    logic                        weight_start;
    logic                        clear_start;
    logic [1:0]                  clear_hide;
    logic                        clear_finish;

    assign weight_start = weight_send && !weight_req && !weight_ack_sync && !core_in_reset_sync;
    assign clear_start = (clear_pending != 2'b00) && !clear_req && !clear_ack_sync && !core_in_reset_sync;

    // Weights go again after every write and after every core reset
    always_ff @(posedge pclk) begin
        if (preset) begin
            weight_send <= 1'b0;
            weight_req <= 1'b0;
            clear_pending <= 2'b00;
            clear_req <= 1'b0;
        end else begin
            if (weight_write || core_in_reset_sync) begin
                weight_send <= 1'b1;
            end else if (weight_start) begin
                weight_send <= 1'b0;
            end
            if (weight_start) begin
                weight_req <= 1'b1;
            end else if (weight_ack_sync || core_in_reset_sync) begin
                weight_req <= 1'b0;
            end

            // A core reset clears the flags itself
            if (core_in_reset_sync) begin
                clear_pending <= 2'b00;
            end else if (status_write) begin
                clear_pending <= (clear_start ? 2'b00 : clear_pending) | apb_pwdata[1:0];
            end else if (clear_start) begin
                clear_pending <= 2'b00;
            end
            if (clear_start) begin
                clear_req <= 1'b1;
            end else if (clear_ack_sync || core_in_reset_sync) begin
                clear_req <= 1'b0;
            end
        end
    end

    // Cleared bits read 0 until the core has taken the clear and its flags have come back
    always_ff @(posedge pclk) begin
        if (preset) begin
            clear_hide <= 2'b00;
            clear_finish <= 1'b0;
        end else begin
            clear_finish <= clear_req && clear_ack_sync && (clear_pending == 2'b00) && !status_write;
            if (core_in_reset_sync) begin
                clear_hide <= 2'b00;
            end else if (status_write) begin
                clear_hide <= clear_hide | apb_pwdata[1:0];
            end else if (clear_finish && !clear_req && (clear_pending == 2'b00)) begin
                clear_hide <= 2'b00;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (weight_start) begin
            weight_bundle <= weight_register;
        end
        if (clear_start) begin
            clear_bundle <= clear_pending;
        end
    end

    // CORE SIDE

    logic table_req_sync;
    logic weight_req_sync;
    logic clear_req_sync;
    logic table_take;

    hif_sync u_table_req_sync (
        .clk     (clk),
        .reset   (reset),
        .data_in (table_req),
        .data_out(table_req_sync)
    );

    hif_sync u_weight_req_sync (
        .clk     (clk),
        .reset   (reset),
        .data_in (weight_req),
        .data_out(weight_req_sync)
    );

    hif_sync u_clear_req_sync (
        .clk     (clk),
        .reset   (reset),
        .data_in (clear_req),
        .data_out(clear_req_sync)
    );

    assign table_take = !tbl_req && !table_ack_core && table_req_sync;

    // tbl_req stays high until the acknowledge and falls with the synchronized request, which cancels an
    // access still waiting in the completion unit, so a later request never runs with an old bundle
    always_ff @(posedge clk) begin
        if (reset) begin
            tbl_req <= 1'b0;
            table_ack_core <= 1'b0;
        end else if (tbl_req) begin
            if (tbl_ack || !table_req_sync) begin
                tbl_req <= 1'b0;
            end
            table_ack_core <= tbl_ack && table_req_sync;
        end else if (table_take) begin
            tbl_req <= 1'b1;
        end else if (!table_req_sync) begin
            table_ack_core <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_take) begin
            tbl_write <= table_write_bundle;
            tbl_pba <= table_pba_bundle;
            tbl_index <= table_index_bundle;
            tbl_dword <= table_dword_bundle;
            tbl_wdata <= table_wdata_bundle;
        end
        if (tbl_req && tbl_ack) begin
            table_rdata_core <= tbl_rdata;
        end
    end

    // Core copy of the weights keeps its value over an APB reset
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                weight[c] <= WEIGHT_DEFAULT;
            end
            weight_ack_core <= 1'b0;
        end else if (weight_req_sync && !weight_ack_core) begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                weight[c] <= (weight_bundle[c] == 8'd0) ? 8'd1 : weight_bundle[c];
            end
            weight_ack_core <= 1'b1;
        end else if (!weight_req_sync) begin
            weight_ack_core <= 1'b0;
        end
    end

    // Sticky error flags
    always_ff @(posedge clk) begin
        if (reset) begin
            error_flags <= 2'b00;
            clear_ack_core <= 1'b0;
        end else begin
            if (clear_req_sync && !clear_ack_core) begin
                error_flags <= (error_flags & ~clear_bundle) | {kind_error_event, seq_error_event};
                clear_ack_core <= 1'b1;
            end else begin
                error_flags <= error_flags | {kind_error_event, seq_error_event};
                if (!clear_req_sync) begin
                    clear_ack_core <= 1'b0;
                end
            end
        end
    end

endmodule
