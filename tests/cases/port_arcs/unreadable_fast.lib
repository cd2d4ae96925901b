/* ===========================================================================
   unreadable_fast.lib   FF port model with a garbled hold value
   =========================================================================== */

library (unreadable_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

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
          values("1O0.0");
        }
      }
    }
  }
}
