/* Block view of the setup failure case */

library (l2p_slice_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;

  cell (l2p_slice) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (req_data) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
    }
    pin (rsp_data) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("90"); }
        cell_fall (scalar) { values ("90"); }
        rise_transition (scalar) { values ("15"); }
        fall_transition (scalar) { values ("15"); }
      }
    }
  }
}
