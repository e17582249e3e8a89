library (fbc_tsense_ss) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  cell (fbc_tsense) {
    area : 576;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The sensor's bias draws its 2 mW whether or not the port is clocked, so all of it is leakage. */
    cell_leakage_power : 2000000000;
    leakage_power () {
      related_pg_pin : VDD;
      value : 2000000000;
    }

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ts_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (ts_cs_n) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ts_clk";
        timing_type : setup_falling;
        rise_constraint (scalar) {
          values ("200");
        }
        fall_constraint (scalar) {
          values ("200");
        }
      }
      timing () {
        related_pin : "ts_clk";
        timing_type : hold_falling;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    pin (ts_dout) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ts_clk";
        timing_type : falling_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("1500");
        }
        cell_fall (scalar) {
          values ("1500");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }
  }
}
