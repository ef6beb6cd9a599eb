/* Timing model of the lane PHY view: recovered clock and received words of one lane, as seen at the die's south-edge pins. */
library (lane_phy) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  /* the recovered clock's duty cycle in percent, which no Liberty attribute states */
  define (duty_cycle_min, pin, float);
  define (duty_cycle_max, pin, float);

  type (lane_data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
    downto : true;
  }

  lu_table_template (load_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 20");
  }

  cell (lane_phy) {
    area : 0;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    /* Both modes stay active: the early arc gives the first change of
       lane_data after the rising edge and the late arc the last, so min and
       max analysis take the two ends of the window. */
    mode_definition (data_window) {
      mode_value (early) {
      }
      mode_value (late) {
      }
    }

    pin (rx_p) {
      direction : input;
      capacitance : 0;
    }
    pin (rx_n) {
      direction : input;
      capacitance : 0;
    }

    pin (lane_rclk) {
      direction : output;
      clock : true;
      max_capacitance : 20;
      duty_cycle_min : 45;
      duty_cycle_max : 55;
    }

    bus (lane_data) {
      bus_type : lane_data_bus;
      direction : output;
      max_capacitance : 20;
      timing () {
        related_pin : "lane_rclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (data_window, "early");
        cell_rise (load_2) {
          values ("200, 200");
        }
        cell_fall (load_2) {
          values ("200, 200");
        }
        rise_transition (load_2) {
          values ("20, 40");
        }
        fall_transition (load_2) {
          values ("20, 40");
        }
      }
      timing () {
        related_pin : "lane_rclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (data_window, "late");
        cell_rise (load_2) {
          values ("1000, 1000");
        }
        cell_fall (load_2) {
          values ("1000, 1000");
        }
        rise_transition (load_2) {
          values ("20, 40");
        }
        fall_transition (load_2) {
          values ("20, 40");
        }
      }
    }
  }
}
