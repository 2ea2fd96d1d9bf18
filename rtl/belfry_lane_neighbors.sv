// The two texel columns (or rows) of a footprint from its origin
module belfry_lane_neighbors (
  input  logic signed [12:0] origin,
  input  logic [11:0]        size_mask,
  input  logic               wrap,
  output logic [11:0]        first,
  output logic [11:0]        second
);

  always_comb begin
    first = origin[12] ? 12'd0 : origin[11:0];
    if (origin[11:0] == size_mask && !origin[12]) begin
      second = wrap ? 12'd0 : size_mask;
    end else begin
      second = origin[11:0] + 12'd1;
    end
  end

endmodule
