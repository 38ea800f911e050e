// Reset synchronizer with asynchronous assertion and synchronous release.
module hif_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    logic first_stage_n;
    logic second_stage_n;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage_n <= 1'b0;
            second_stage_n <= 1'b0;
        end else begin
            first_stage_n <= 1'b1;
            second_stage_n <= first_stage_n;
        end
    end

    // Scan takes the reset straight from the pin. The selection is made of kit cells: mapped
    // as free logic it kept a redundant term through which the raw pin reached every register
    // in function mode, where test_mode is held low.
    logic test_mode_n;
    logic selected_n;

    INVx1_ASAP7_75t_L u_test_mode_n (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1(test_mode),
        .A2(reset_n),
        .B1(test_mode_n),
        .B2(second_stage_n),
        .Y (selected_n)
    );

    assign reset = !selected_n;

endmodule
