// Texel origin and fraction along one axis, with wrap or clamp.
// The position arrives less half a texel (2^(19 - log2_size)), so the scaled
// coordinate SX is the position shifted left by log2_size. Its floor and
// fraction are then one right shift of the position, and the clamp limits
// are read from the position itself: the floor reaches the size exactly when
// the position reaches 2^20.
module belfry_lane_coords (
  input  logic signed [28:0] position,
  input  logic [3:0]         log2_size,
  input  logic [11:0]        size_mask,
  input  logic               wrap,
  output logic signed [12:0] origin,
  output logic [7:0]         fraction
);

  logic signed [28:0] shifted;
  logic beyond;
  logic below;

  // Floor in bits 28:8, fraction in bits 7:0
  assign shifted = position >>> (4'd12 - log2_size);
  assign fraction = shifted[7:0];

  // Clamp limits: floor at least the size, or below -1
  assign beyond = ~position[28] & (position[27:20] != '0);
  assign below = position[28] & ~(&shifted[27:8]);

  always_comb begin
    if (wrap) begin
      origin = {1'b0, shifted[19:8] & size_mask};
    end else if (below) begin
      origin = -13'sd1;
    end else if (beyond) begin
      origin = {1'b0, size_mask};
    end else begin
      origin = shifted[20:8];
    end
  end

endmodule
