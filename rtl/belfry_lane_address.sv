// Banks, lines and texel selects of a footprint. A bank column holds one
// block column of the footprint and a bank row one block row, so each used
// bank needs exactly one line. The row term and the column term of a line
// never overlap, which turns their sum into an OR.
module belfry_lane_address
  import belfry_pkg::*;
(
  input  logic [LINE_BITS-1:0]            base,
  input  logic [9:0]                      row_shift,
  input  logic [11:0]                     x_first,
  input  logic [11:0]                     x_second,
  input  logic [11:0]                     y_first,
  input  logic [11:0]                     y_second,
  output logic [BANKS-1:0]                mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] line,
  output texel_select_t [3:0]             texel
);

  logic [18:0] first_row_term;
  logic [18:0] second_row_term;
  logic [1:0] column_used;
  logic [1:0][8:0] column_term;
  logic [1:0] row_used;
  logic [1:0][18:0] row_term;

  // Both block rows are scaled by W / 8 before the bank halves pick theirs
  always_comb begin
    first_row_term = '0;
    second_row_term = '0;
    for (int shift = 0; shift < 10; shift++) begin
      if (row_shift[shift]) begin
        first_row_term = first_row_term | (19'(y_first[11:2]) << shift);
        second_row_term = second_row_term | (19'(y_second[11:2]) << shift);
      end
    end
  end

  // Block column and row of each bank half
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign column_used[half] = (x_first[2] == half[0]) | (x_second[2] == half[0]);
    assign column_term[half] = (x_first[2] == half[0]) ? x_first[11:3] : x_second[11:3];

    assign row_used[half] = (y_first[1] == half[0]) | (y_second[1] == half[0]);
    assign row_term[half] = (y_first[1] == half[0]) ? first_row_term : second_row_term;
  end

  // Lines per bank, bank = 2 * row + column
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [18:0] offset;

    assign mask[bank] = row_used[bank/2] & column_used[bank%2];
    assign offset = row_term[bank/2] | {10'd0, column_term[bank%2]};
    assign line[bank] = base + {4'd0, offset};
  end

  // Texel selects for T00, T10, T01, T11
  assign texel[0] = '{bank: {y_first[1], x_first[2]}, byte_index: {y_first[0], x_first[1:0]}};
  assign texel[1] = '{bank: {y_first[1], x_second[2]}, byte_index: {y_first[0], x_second[1:0]}};
  assign texel[2] = '{bank: {y_second[1], x_first[2]}, byte_index: {y_second[0], x_first[1:0]}};
  assign texel[3] = '{bank: {y_second[1], x_second[2]}, byte_index: {y_second[0], x_second[1:0]}};

endmodule
