/* Case for tests/lib_order.tcl: lib_order_a.lib with one group left open */
library (case) {
  comment : "";
  cell ("case") {
    pin("rst_n") {
      direction : input;
      capacitance : 0.8853;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-77.61994");
        }
      }
      timing() {
        related_pin : "rx_clk1";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("44.37643");
        }
      }
      timing() {
        related_pin : "rx_clk0";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("35.32919");
      }
    }
    pin("clk") {
      direction : input;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("185.91550");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("254.26286");
        }
      }
    }
  }
}
