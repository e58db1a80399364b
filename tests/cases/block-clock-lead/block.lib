library (block) {
  time_unit : "1ps";
  lu_table_template(slew_table) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew_table) {
          values("100,102,104,108");
        }
        cell_fall(slew_table) {
          values("101,103,105,109");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew_table) {
          values("120,124,128,136");
        }
        cell_fall(slew_table) {
          values("121,125,129,137");
        }
      }
    }
    pin("in") {
      direction : input;
    }
  }
}
