// One lane product from the front's Booth digits and from a changed copy of them
module booth_miter (
  input  logic [17:0]        weight,
  input  logic signed [24:0] difference
);

  logic [8:0] reference_one;
  logic [8:0] reference_two;
  logic [8:0] reference_negative;
  logic [8:0] changed_one;
  logic [8:0] changed_two;
  logic [8:0] changed_negative;

  booth_reference_digits u_reference_digits (
    .weight  (weight),
    .one     (reference_one),
    .two     (reference_two),
    .negative(reference_negative)
  );

  booth_changed_digits u_changed_digits (
    .weight  (weight),
    .one     (changed_one),
    .two     (changed_two),
    .negative(changed_negative)
  );

  logic [41:0]  reference_sum;
  logic [36:5]  reference_carry;
  logic         reference_carry_low;
  logic [41:13] reference_third;
  logic         reference_third_low;
  logic [41:0]  changed_sum;
  logic [36:5]  changed_carry;
  logic         changed_carry_low;
  logic [41:13] changed_third;
  logic         changed_third_low;

  belfry_lane_product u_reference (
    .one       (reference_one),
    .two       (reference_two),
    .negative  (reference_negative),
    .difference(difference),
    .sum       (reference_sum),
    .carry     (reference_carry),
    .carry_low (reference_carry_low),
    .third     (reference_third),
    .third_low (reference_third_low)
  );

  belfry_lane_product u_changed (
    .one       (changed_one),
    .two       (changed_two),
    .negative  (changed_negative),
    .difference(difference),
    .sum       (changed_sum),
    .carry     (changed_carry),
    .carry_low (changed_carry_low),
    .third     (changed_third),
    .third_low (changed_third_low)
  );

  // The product as A4 adds it up: the three rows at their columns and the last
  // digit's +1 at bit 16, modulo 2^45
  logic [44:0] reference_value;
  logic [44:0] changed_value;

  assign reference_value = {3'd0, reference_sum}
      + {8'd0, reference_carry, 1'b0, reference_carry_low, 3'd0}
      + {3'd0, reference_third, 1'b0, reference_third_low, 11'd0}
      + {28'd0, reference_negative[8], 16'd0};
  assign changed_value = {3'd0, changed_sum}
      + {8'd0, changed_carry, 1'b0, changed_carry_low, 3'd0}
      + {3'd0, changed_third, 1'b0, changed_third_low, 11'd0}
      + {28'd0, changed_negative[8], 16'd0};

  always_comb begin
    same_product: assert (changed_value == reference_value);
  end

endmodule
