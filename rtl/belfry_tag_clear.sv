// Tag clear: zero tag words into every set after core reset and on invalidate
module belfry_tag_clear
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic clear_start,
  output logic clear_busy,
  output logic [SET_BITS-1:0] clear_set
);

  // Set counter
  // Busy is set under reset, so the clear starts in the first cycle after it. The banks
  // hold their macro enables clear during reset, so nothing is written before then.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_busy <= 1'b1;
      clear_set <= '0;
    end else if (clear_busy) begin
      clear_set <= clear_set + 1'b1;
      if (&clear_set) begin
        clear_busy <= 1'b0;
      end
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end
  end

endmodule
