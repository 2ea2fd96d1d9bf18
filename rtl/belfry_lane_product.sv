// Signed 18 x 25 product as a sum and a carry word.
// The rows are sign extended by the inverted-sign trick: every row's sign bit
// is inverted and one constant row makes up for it, so no row is wider than
// its operand. The row of the multiplier's sign bit subtracts the multiplicand.
module belfry_lane_product (
  input  logic signed [17:0] weight,
  input  logic signed [24:0] difference,
  output logic [42:7]        sum,
  output logic [42:7]        carry
);

  localparam int ROWS = 19;

  logic [ROWS-1:0][42:0] rows;

  always_comb begin
    rows = '0;

    // Positive rows
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      for (int column = 0; column < 24; column++) begin
        rows[bit_index][bit_index+column] = weight[bit_index] & difference[column];
      end
      rows[bit_index][bit_index+24] = ~(weight[bit_index] & difference[24]);
    end

    // Sign row, which adds the inverted multiplicand and one
    for (int column = 0; column < 24; column++) begin
      rows[17][17+column] = weight[17] & ~difference[column];
    end
    rows[17][41] = ~(weight[17] & ~difference[24]);

    // Constant row: -(2^42 - 2^24) mod 2^43 for the inverted signs, and the one
    rows[18][42] = 1'b1;
    rows[18][24] = 1'b1;
    rows[18][17] = weight[17];
  end

  logic [1:0][42:0] reduced_rows;

  belfry_lane_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(43)
  ) u_tree (
    .rows        (rows),
    .reduced_rows(reduced_rows)
  );

  // The reduction leaves the carry row zero below bit 7, so the sum row's low
  // bits can never carry into the upper part and neither row keeps them
  assign sum = reduced_rows[0][42:7];
  assign carry = reduced_rows[1][42:7];

  always_comb begin
    assert (reduced_rows[1][6:0] == '0);
  end

endmodule
