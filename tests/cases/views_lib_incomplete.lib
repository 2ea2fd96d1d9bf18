/* expect exit 1 */
/* options --clock clk */
library (case_incomplete) {
  time_unit : "1ps";
  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() { related_pin : "clk"; timing_type : max_clock_tree_path; }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("data_out") {
      direction : output;
    }
  }
}
