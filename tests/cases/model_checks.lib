/* Written for the model_checks.py self-test: a two-pin model in the form
   write_timing_model gives, with one check table of two rows. */
library (case_slow) {
  time_unit : "1ps";
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("12.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("100.00000, 110.00000", \
                 "120.00000, 130.00000");
        }
        fall_constraint(scalar) {
          values("90.00000");
        }
      }
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("200.00000");
        }
      }
    }
  }
}
