/* ===========================================================================
   bad_slow.lib   SS port model with a setup miss on cmd_valid
   =========================================================================== */

library (bad_slow) {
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
    /* 1000 - 30 - 280 - 400 - 400 leaves -110 ps */
    pin("cmd_valid") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("350.0");
        }
        fall_constraint(scalar) {
          values("400.0");
        }
      }
    }
    /* Budgeted in the SDC, but the model has no arc */
    pin("cmd_cpl_ready") {
      direction : input;
      capacitance : 1.2;
    }
    pin("cmd_ready") {
      direction : output;
      capacitance : 0.3;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 5.76000, 11.52000");
          values("700.0, 720.0, 750.0");
        }
        cell_fall(template_1) {
          index_1("1.44000, 5.76000, 11.52000");
          values("690.0, 710.0, 740.0");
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
            values("50.0");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("150.0");
          }
        }
      }
    }
  }
}
