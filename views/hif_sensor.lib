library (hif_sensor) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  voltage_map (VDD_SNS, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (typical_0p70V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : typical_0p70V_25C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 2.88, 11.52, 46.08");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  type (temp_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (droop_code) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  /* One typical view serves every corner, so timing derates this cell by 10% */
  cell (hif_sensor) {
    area : 720;
    interface_timing : true;
    /* 0.5 mW drawn from VDD_SNS */
    cell_leakage_power : 500000;
    pg_pin (VDD_SNS) {
      pg_type : primary_power;
      voltage_name : "VDD_SNS";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }

    pin (en) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) {
          values ("60, 60", "60, 60");
        }
        fall_constraint (sensor_check) {
          values ("60, 60", "60, 60");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) {
          values ("20, 20", "20, 20");
        }
        fall_constraint (sensor_check) {
          values ("20, 20", "20, 20");
        }
      }
    }

    bus (temp) {
      bus_type : temp_code;
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180");
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180");
        }
        rise_transition (sensor_slew) {
          values ("12, 18, 40, 130");
        }
        fall_transition (sensor_slew) {
          values ("10, 15, 34, 110");
        }
      }
    }

    bus (droop) {
      bus_type : droop_code;
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180");
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180");
        }
        rise_transition (sensor_slew) {
          values ("12, 18, 40, 130");
        }
        fall_transition (sensor_slew) {
          values ("10, 15, 34, 110");
        }
      }
    }
  }
}
