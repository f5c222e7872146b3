/* Timing view of the stand-in block at the slow corner */
library (tcf_top_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0, 0.5");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 0.5");
    index_2("0, 0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 0.5");
    index_2("0.001, 0.1");
  }
  cell (tcf_top) {
    area : 5000;
    interface_timing : true;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(insertion) { values("2.50, 2.60"); }
        cell_fall(insertion) { values("2.50, 2.60"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(insertion) { values("3.00, 3.10"); }
        cell_fall(insertion) { values("3.00, 3.10"); }
      }
    }
    pin (din) {
      direction : input;
      capacitance : 0.003;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check) { values("-1.50, -1.40", "-1.60, -1.50"); }
        fall_constraint(check) { values("-1.55, -1.45", "-1.65, -1.55"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check) { values("2.00, 2.10", "1.90, 2.00"); }
        fall_constraint(check) { values("2.05, 2.15", "1.95, 2.05"); }
      }
    }
    pin (dout) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(delay) { values("4.00, 4.50", "4.10, 4.60"); }
        rise_transition(delay) { values("0.05, 0.40", "0.05, 0.40"); }
        cell_fall(delay) { values("3.90, 4.40", "4.00, 4.50"); }
        fall_transition(delay) { values("0.05, 0.40", "0.05, 0.40"); }
      }
    }
  }
}
