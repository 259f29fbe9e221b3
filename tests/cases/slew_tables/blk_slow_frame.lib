library (blk_slow) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("blk") {
    pin("d[0]") {
      direction : input;
      capacitance : 1.2468;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("42.56774");
        }
        fall_constraint(scalar) {
          values("38.24218");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-13.16287");
        }
        fall_constraint(scalar) {
          values("-1.67445");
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
