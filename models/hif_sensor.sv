// Behavioural model of the thermal and droop sensor macro.
module hif_sensor (
    input  logic       clk,
    input  logic       en,
    output logic [9:0] temp,
    output logic [7:0] droop
);

    always_ff @(posedge clk) begin
        if (en) begin
            temp <= hif_sensor_stim::temp_value;
            droop <= hif_sensor_stim::droop_value;
        end
    end

endmodule
