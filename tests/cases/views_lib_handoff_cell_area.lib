/* expect exit 1 */
/* expect says the cell's area 120.5000 um2 is not the outline's 20 x 10 = 200.0000 um2 */
/* options --pins views_handoff_pins.csv --clock clk --clock cfg_clk --reset rst_n:clk --lef views_handoff.lef --leakage */
library (case_cell_area) {
  time_unit : "1ps";
  leakage_power_unit : 1pW;
  define (reset_max_delay, pin, float);
  cell ("case_block") {
    area : 120.5000;
    cell_leakage_power : 2500000.0;
    pin("clk") {
      direction : input;
      clock : true;
      timing() { related_pin : "clk"; timing_type : min_clock_tree_path; }
      timing() { related_pin : "clk"; timing_type : max_clock_tree_path; }
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
      timing() { related_pin : "cfg_clk"; timing_type : min_clock_tree_path; }
      timing() { related_pin : "cfg_clk"; timing_type : max_clock_tree_path; }
    }
    pin("rst_n") {
      direction : input;
      reset_max_delay : 1035.00;
      timing() { related_pin : "clk"; timing_type : setup_rising; }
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
