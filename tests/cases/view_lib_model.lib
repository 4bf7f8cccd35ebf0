/* A small view in the form that write_timing_model gives, for flow/test_view_lib.tcl. */
library (test_view) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("test_view") {
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("29.00000");
        }
        fall_constraint(scalar) {
          values("32.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("21.00000");
        }
        fall_constraint(scalar) {
          values("22.00000");
        }
      }
    }
    pin("data_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("170.00000,172.00000,176.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("171.00000,173.00000,177.00000");
        }
      }
    }
    pin("broken") {
      direction : output;
      timing() {
        cell_rise(scalar) {
          values("1.0");
        }
      }
    }
  }
}
