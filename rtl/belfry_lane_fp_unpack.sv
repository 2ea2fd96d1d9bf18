// FP32 exponent decode and the coarse part of the fixed-point shift
module belfry_lane_fp_unpack #(
  parameter int FRACTION = 20,
  parameter int WIDTH = 24
) (
  input  logic [31:0] value,
  output logic [29:0] unpacked
);

  // Exponent at which the magnitude reaches 2^(WIDTH-1), and the shift bias
  localparam int OVERFLOW_EXPONENT = 127 + WIDTH - 1 - FRACTION;
  localparam int SHIFT_BIAS = 150 - FRACTION;

  logic [7:0] exponent;
  logic not_a_number;
  logic overflow;
  logic [7:0] shift;
  logic underflow;
  logic [23:0] coarse;

  assign exponent = value[30:23];
  assign not_a_number = (exponent == 8'hff) & (value[22:0] != '0);
  assign overflow = exponent >= 8'(OVERFLOW_EXPONENT);

  // Below the overflow exponent the shift is at least 25 - WIDTH
  assign shift = 8'(SHIFT_BIAS) - exponent;
  assign underflow = shift > 8'd23;

  // Shift by multiples of eight here, the rest after the register
  assign coarse = {1'b1, value[22:0]} >> {shift[4:3], 3'd0};

  // Sign, zero, saturate, fine shift, significand
  assign unpacked = {value[31], not_a_number | (underflow & ~overflow), overflow & ~not_a_number, shift[2:0], coarse};

endmodule
