library (blk_slow) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  lu_table_template(constraint_slew) {
    variable_1 : constrained_pin_transition;
    index_1("2,120,320");
  }
  cell ("blk") {
    pin("d[0]") {
      direction : input;
      max_transition : 320;
      capacitance : 1.2468;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_slew) {
          index_1("2,120,320");
          values("65.73186,35.37590,5.10000");
        }
        fall_constraint(constraint_slew) {
          index_1("2,120,320");
          values("68.21384,36.39827,3.30000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_slew) {
          index_1("2,120,320");
          values("-4.71863,28.81714,61.20000");
        }
        fall_constraint(constraint_slew) {
          index_1("2,120,320");
          values("1.37622,36.56775,70.90000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("10.00000,12.00000");
        }
      }
    }
  }
}
