// Texel origin, fraction and the two neighbouring texels along one axis, with
// wrap or clamp. The position arrives less half a texel (2^(19 - log2_size)),
// so the scaled coordinate SX is the position shifted left by log2_size, and
// its floor and fraction are one right shift of the position by
// 12 - log2_size. The clamp limits and both neighbours are formed from the
// shifted position in parallel, so no step waits for the clamped origin.
module belfry_lane_coords (
  input  logic signed [28:0] position,
  input  logic [3:0]         shift,
  input  logic [11:0]        size_mask,
  input  logic               wrap,
  output logic signed [12:0] origin,
  output logic [7:0]         fraction,
  output logic [11:0]        first,
  output logic [11:0]        second
);

  logic signed [28:0] shifted;
  logic [11:0] floor_low;
  logic [11:0] next_low;
  logic [19:0] floor_bits;
  logic negative;
  logic beyond;
  logic below;
  logic at_top;

  // Floor in bits 28:8, fraction in bits 7:0
  assign shifted = position >>> shift;
  assign fraction = shifted[7:0];
  assign floor_low = shifted[19:8];
  assign next_low = floor_low + 12'd1;
  assign negative = position[28];

  // Clamp limits from the position itself: the floor reaches the size exactly
  // when the position reaches 2^20, and falls below -1 when a position bit at
  // or above 20 - log2_size, that is 8 + shift, is clear
  assign floor_bits = 20'hfffff << shift;
  assign beyond = ~negative & (position[27:20] != '0);
  assign below = negative & ~(&(position[27:8] | ~floor_bits));
  assign at_top = ~negative & (floor_low == size_mask);

  always_comb begin
    if (wrap) begin
      origin = {1'b0, floor_low & size_mask};
      first = floor_low & size_mask;
      second = next_low & size_mask;
    end else if (below) begin
      origin = -13'sd1;
      first = '0;
      second = '0;
    end else if (beyond) begin
      origin = {1'b0, size_mask};
      first = size_mask;
      second = size_mask;
    end else begin
      origin = shifted[20:8];
      first = negative ? '0 : floor_low;
      second = at_top ? size_mask : next_low;
    end
  end

endmodule
