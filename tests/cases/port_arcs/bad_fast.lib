/* ===========================================================================
   bad_fast.lib   FF port model with a hold miss on cmd_ready
   =========================================================================== */

library (bad_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 5.76000, 11.52000");
  }
  type ("cmd_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("griffin_xae") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    pin("cmd_valid") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("250.0");
        }
      }
    }
    pin("cmd_cpl_ready") {
      direction : input;
      capacitance : 1.2;
    }
    /* The output changes 190 + 8 - 163 = 35 ps before the receiver's hold ends */
    pin("cmd_ready") {
      direction : output;
      capacitance : 0.3;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 5.76000, 11.52000");
          values("150.0, 160.0, 170.0");
        }
        cell_fall(template_1) {
          index_1("1.44000, 5.76000, 11.52000");
          values("145.0, 155.0, 165.0");
        }
      }
    }
    bus("cmd_data") {
      bus_type : cmd_data;
      direction : input;
      pin("cmd_data[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("40.0");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("100.0");
          }
        }
      }
    }
  }
}
