// Signed 18 x 25 product from radix-4 Booth digits, reduced to three rows.
// Each digit row is the multiplicand times 0, 1 or 2, inverted for a negative
// digit, with its sign bit inverted so that no row needs sign extension. The
// rows' constant and the +1 of the last negative digit are left out here and
// added with the stage's other terms, which saves a level of the tree. Only
// the bits that the reduction can set are kept.
module belfry_lane_product (
  input  logic [8:0]         one,
  input  logic [8:0]         two,
  input  logic [8:0]         negative,
  input  logic signed [24:0] difference,
  output logic [41:0]        sum,
  output logic [36:5]        carry,
  output logic               carry_low,
  output logic [41:13]       third,
  output logic               third_low
);

  localparam int DIGITS = 9;

  logic [25:0] multiplicand;
  logic [DIGITS-1:0][44:0] rows;
  logic [2:0][44:0] reduced_rows;

  assign multiplicand = 26'(difference);

  // Digit rows, each holding the previous digit's +1 in a free column
  always_comb begin
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [25:0] picked;

      picked[0] = one[digit] & multiplicand[0];
      for (int column = 1; column < 26; column++) begin
        picked[column] = (one[digit] & multiplicand[column]) | (two[digit] & multiplicand[column-1]);
      end
      picked = picked ^ {26{negative[digit]}};

      for (int column = 0; column < 25; column++) begin
        rows[digit][2*digit+column] = picked[column];
      end
      rows[digit][2*digit+25] = ~picked[25];
      if (digit > 0) begin
        rows[digit][2*digit-2] = negative[digit-1];
      end
    end
  end

  belfry_lane_csa_tree #(
    .ROWS (DIGITS),
    .WIDTH(45),
    .KEEP (3)
  ) u_tree (
    .rows        (rows),
    .reduced_rows(reduced_rows)
  );

  // Bit 3 of the carry row and bit 11 of the third row are set alone below their ranges
  assign sum = reduced_rows[0][41:0];
  assign carry = reduced_rows[1][36:5];
  assign carry_low = reduced_rows[1][3];
  assign third = reduced_rows[2][41:13];
  assign third_low = reduced_rows[2][11];

  always_comb begin
    assert (reduced_rows[0][44:42] == '0);
    assert (reduced_rows[1][44:37] == '0 && reduced_rows[1][4] == 1'b0 && reduced_rows[1][2:0] == '0);
    assert (reduced_rows[2][44:42] == '0 && reduced_rows[2][12] == 1'b0 && reduced_rows[2][10:0] == '0);
  end

endmodule
