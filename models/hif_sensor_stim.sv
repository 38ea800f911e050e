// Sensor readings that a testbench sets for the sensor model.
package hif_sensor_stim;

    logic [9:0] temp_value = 10'd0;
    logic [7:0] droop_value = 8'd0;

endpackage
