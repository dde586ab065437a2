/* dcal cut down to core_clk and the lane outputs, with no arcs to lane C0. The abstract check must refuse it. */
library (dcal_lane_arcs_missing) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_lower_threshold_pct_fall : 20;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;

  type (lane_clocks) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (coarse_lane) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  type (fine_lane) {
    base_type : array;
    data_type : bit;
    bit_width : 28;
    bit_from : 27;
    bit_to : 0;
    downto : true;
  }

  cell (dcal) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus (dac_ck) {
      bus_type : lane_clocks;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (scalar) { values ("290"); }
        rise_transition (scalar) { values ("20"); }
        cell_fall (scalar) { values ("280"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (c0_data) {
      bus_type : coarse_lane;
      direction : output;
    }
    bus (c1_data) {
      bus_type : coarse_lane;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        cell_fall (scalar) { values ("300"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (f0_data) {
      bus_type : fine_lane;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        cell_fall (scalar) { values ("300"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (f1_data) {
      bus_type : fine_lane;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        cell_fall (scalar) { values ("300"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
