// Unpacked FP32 to saturated two's complement fixed point, truncated toward zero
module belfry_lane_fp_convert #(
  parameter int WIDTH = 24
) (
  input  logic [29:0]      unpacked,
  output logic [WIDTH-1:0] fixed
);

  logic sign;
  logic zero;
  logic saturate;
  logic [2:0] shift;
  logic [23:0] shifted;
  logic [WIDTH-1:0] magnitude;

  assign {sign, zero, saturate, shift} = unpacked[29:24];
  assign shifted = unpacked[23:0] >> shift;
  assign magnitude = {1'b0, shifted[WIDTH-2:0]};

  always_comb begin
    if (zero) begin
      fixed = '0;
    end else if (saturate) begin
      fixed = sign ? {1'b1, {(WIDTH - 1) {1'b0}}} : {1'b0, {(WIDTH - 1) {1'b1}}};
    end else if (sign) begin
      fixed = -magnitude;
    end else begin
      fixed = magnitude;
    end
  end

endmodule
