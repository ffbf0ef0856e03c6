/* Model of muskie_sync with chan_valid's hold arc lost, host_rx_tvalid timed from the wrong clock,
   and scan_out, which the functional mode holds at 0, given a clock-to-output arc */
library (view_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  cell (muskie_sync) {
    pin(core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin(host_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin(chan_valid) {
      direction : input;
      capacitance : 0.003;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.5"); }
        fall_constraint(scalar) { values("0.5"); }
      }
    }
    pin(host_rx_tvalid) {
      direction : input;
      capacitance : 0.003;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.5"); }
        fall_constraint(scalar) { values("0.5"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.1"); }
        fall_constraint(scalar) { values("0.1"); }
      }
    }
    pin(dm_valid) {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("1.2"); }
        cell_fall(scalar) { values("1.2"); }
        rise_transition(scalar) { values("0.1"); }
        fall_transition(scalar) { values("0.1"); }
      }
    }
    pin(scan_out) {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("1.3"); }
        cell_fall(scalar) { values("1.3"); }
        rise_transition(scalar) { values("0.1"); }
        fall_transition(scalar) { values("0.1"); }
      }
    }
  }
}
