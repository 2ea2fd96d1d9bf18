/* expect exit 0 */
/* options --clock clk --static scan_en */
library (case_complete) {
  time_unit : "1ps";
  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() { related_pin : "clk"; timing_type : min_clock_tree_path; }
      timing() { related_pin : "clk"; timing_type : max_clock_tree_path; }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("data_in") {
      direction : input;
      timing() { related_pin : "clk"; timing_type : setup_rising; }
      timing() { related_pin : "clk"; timing_type : hold_rising; }
    }
    pin("data_out") {
      direction : output;
      timing() { related_pin : "clk"; timing_type : rising_edge; }
    }
  }
}
