library (when_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0; nom_temperature : 25.0; nom_voltage : 0.7;
  cell (when_block) {
    area : 100;
    is_macro_cell : true;
    pin (clk) { direction : input; clock : true; capacitance : 1; }
    pin (se) { direction : input; capacitance : 1; }
    pin (d) { direction : input; capacitance : 1;
      timing () { related_pin : "clk"; timing_type : setup_rising; when : "!se";
        rise_constraint (scalar) { values ("50"); } fall_constraint (scalar) { values ("50"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; when : "!se";
        rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
      timing () { related_pin : "clk"; timing_type : setup_rising; when : "se";
        rise_constraint (scalar) { values ("500"); } fall_constraint (scalar) { values ("500"); } }
    }
    pin (q_mode) { direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; when : "!se"; sdf_cond : "1'b1";
        cell_rise (scalar) { values ("90"); } cell_fall (scalar) { values ("90"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
      timing () { related_pin : "clk"; timing_type : rising_edge; when : "!se";
        cell_rise (scalar) { values ("100"); } cell_fall (scalar) { values ("100"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
      timing () { related_pin : "clk"; timing_type : rising_edge; when : "se";
        cell_rise (scalar) { values ("300"); } cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
    }
    pin (q_shared) { direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge;
        cell_rise (scalar) { values ("200"); } cell_fall (scalar) { values ("200"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
    }
    pin (q_default) { direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge;
        cell_rise (scalar) { values ("111"); } cell_fall (scalar) { values ("111"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
      timing () { related_pin : "clk"; timing_type : rising_edge; when : "se";
        cell_rise (scalar) { values ("333"); } cell_fall (scalar) { values ("333"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
    }
  }
}
