/* expect exit 2 */
/* options --clock clk --static scan_en */
library (case_truncated) {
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
