// Way filled last in each set, one copy read by all four banks. Every fill writes the same
// set and way into each bank, so the banks need no copies of their own. A lookup reads its
// set's flop one cycle after the tag macro, so it sees exactly the fills its tag word shows.
module belfry_last_fill
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic fill_write,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic fill_way,
  input  logic [BANKS-1:0][SET_BITS-1:0] lookup_set,
  output logic [BANKS-1:0] set_filled_last
);

  logic write;
  logic write_way;
  logic [SET_BITS-1:0] write_set;
  logic write_clk;
  logic array_clk;
  logic [(1 << SET_BITS)-1:0] filled_last;

  // Fill set and way, beside the banks' A9 registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write <= 1'b0;
    end else begin
      write <= fill_write;
    end
  end

  belfry_clock_gate u_gate_write (
    .clk(clk),
    .enable(fill_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= fill_set;
    write_way <= fill_way;
  end

  // One flop per set, written with the tag macros
  // No reset: a set's flop is read only while both ways are valid, that is after a fill of the
  // set has written it.
  belfry_clock_gate u_gate_array (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  always_ff @(posedge array_clk) begin
    for (int set = 0; set < (1 << SET_BITS); set++) begin
      if (write_set == SET_BITS'(set)) begin
        filled_last[set] <= write_way;
      end
    end
  end

  // Read ports
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      set_filled_last[bank] = filled_last[lookup_set[bank]];
    end
  end

endmodule
