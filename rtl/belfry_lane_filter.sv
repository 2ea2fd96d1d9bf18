// Bilinear filter and verdict, stages A13 to A15. The four texels are picked
// from the returned block words, widened to the 0 to 256 scale and weighted,
// each product kept as three carry-save rows at A13. A14 reduces the twelve
// rows to a sum and a carry, and A15 resolves them and compares the filtered
// alpha with the hit's threshold.
module belfry_lane_filter
  import belfry_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   core_close,
  input  logic                   scan_en,

  // Done lookup from A12
  input  logic                   done,
  input  logic [BANKS-1:0][63:0] word,
  input  logic [3:0][3:0]        bank_pick,
  input  logic [3:0][7:0]        byte_pick,
  input  logic [3:0][16:0]       weight,
  input  park_payload_t          payload,

  // Verdict channel
  output logic                   verdict_valid,
  output logic [63:0]            verdict_data,
  output logic                   leave,
  output logic                   busy
);

  typedef struct packed {
    logic [23:0] ray_id;
    logic [31:0] prim_id;
    logic [6:0]  geom_id;
    logic [7:0]  threshold;
  } verdict_id_t;

  // The reduction of a term leaves some edge bits of its rows at zero, and
  // only the others are kept. T00 has the one weight that reaches 2^16, and the
  // rows of the other three terms are one bit shorter at the top.
  typedef struct packed {
    logic [24:6] third;
    logic [22:1] second;
    logic [23:0] first;
  } wide_term_t;

  typedef struct packed {
    logic [23:6] third;
    logic [21:1] second;
    logic [22:0] first;
  } narrow_term_t;

  typedef struct packed {
    verdict_id_t         id;
    narrow_term_t [3:1]  narrow;
    wide_term_t          wide;
  } a13_t;

  // The final carry row is zero in bits 1 and 0, so neither row keeps them
  typedef struct packed {
    verdict_id_t id;
    logic [24:2] sum;
    logic [24:2] carry;
  } a14_t;

  logic a13_valid;
  logic a14_valid;
  a13_t a13_next;
  a13_t a13;
  a14_t a14_next;
  a14_t a14;
  logic [3:0][7:0] alpha;
  logic [3:0][8:0][24:0] term_rows;
  logic [3:0][2:0][24:0] term_reduced;
  logic [11:0][24:0] sum_rows;
  logic [1:0][24:0] sum_reduced;
  logic [63:0] verdict_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      a13_valid <= 1'b0;
      a14_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      a13_valid <= done;
      a14_valid <= a13_valid;
      verdict_valid <= a14_valid & ~core_close;
    end
  end

  // A13: texel select and weight times widened texel, t + (t >> 7)
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      alpha[index] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [7:0] picked;
        picked = '0;
        for (int position = 0; position < 8; position++) begin
          picked = picked | (word[bank][8*position+:8] & {8{byte_pick[index][position]}});
        end
        alpha[index] = alpha[index] | (picked & {8{bank_pick[index][bank]}});
      end
    end
    a13_next.id = '{
      ray_id: payload.ray_id,
      prim_id: payload.prim_id,
      geom_id: payload.geom_id,
      threshold: payload.threshold
    };
  end

  for (genvar index = 0; index < 4; index++) begin : g_term
    always_comb begin
      term_rows[index] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (alpha[index][bit_index]) begin
          term_rows[index][bit_index] = 25'(weight[index]) << bit_index;
        end
      end
      if (alpha[index][7]) begin
        term_rows[index][8] = 25'(weight[index]);
      end
    end

    belfry_lane_csa_tree #(
      .ROWS (9),
      .WIDTH(25),
      .KEEP (3)
    ) u_term (
      .rows        (term_rows[index]),
      .reduced_rows(term_reduced[index])
    );

    if (index == 0) begin : g_wide
      assign a13_next.wide.first = term_reduced[index][0][23:0];
      assign a13_next.wide.second = term_reduced[index][1][22:1];
      assign a13_next.wide.third = term_reduced[index][2][24:6];

      always_comb begin
        assert (term_reduced[index][0][24] == 1'b0);
        assert (term_reduced[index][1][24:23] == '0 && term_reduced[index][1][0] == 1'b0);
        assert (term_reduced[index][2][5:0] == '0);
      end
    end else begin : g_narrow
      assign a13_next.narrow[index].first = term_reduced[index][0][22:0];
      assign a13_next.narrow[index].second = term_reduced[index][1][21:1];
      assign a13_next.narrow[index].third = term_reduced[index][2][23:6];

      always_comb begin
        assert (weight[index][16] == 1'b0);
        assert (term_reduced[index][0][24:23] == '0);
        assert (term_reduced[index][1][24:22] == '0 && term_reduced[index][1][0] == 1'b0);
        assert (term_reduced[index][2][24] == 1'b0 && term_reduced[index][2][5:0] == '0);
      end
    end
  end

  belfry_lane_register #(
    .WIDTH($bits(a13_t))
  ) u_a13 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (done),
    .d      (a13_next),
    .q      (a13)
  );

  // A14: the four terms to one sum and carry
  assign sum_rows[0] = {1'b0, a13.wide.first};
  assign sum_rows[1] = {2'b0, a13.wide.second, 1'b0};
  assign sum_rows[2] = {a13.wide.third, 6'b0};

  for (genvar index = 1; index < 4; index++) begin : g_rows
    assign sum_rows[3*index] = {2'b0, a13.narrow[index].first};
    assign sum_rows[3*index+1] = {3'b0, a13.narrow[index].second, 1'b0};
    assign sum_rows[3*index+2] = {1'b0, a13.narrow[index].third, 6'b0};
  end

  belfry_lane_csa_tree #(
    .ROWS (12),
    .WIDTH(25)
  ) u_tree (
    .rows        (sum_rows),
    .reduced_rows(sum_reduced)
  );

  assign a14_next.sum = sum_reduced[0][24:2];
  assign a14_next.carry = sum_reduced[1][24:2];

  always_comb begin
    assert (sum_reduced[1][1:0] == '0);
  end

  assign a14_next.id = a13.id;

  belfry_lane_register #(
    .WIDTH($bits(a14_t))
  ) u_a14 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a13_valid),
    .d      (a14_next),
    .q      (a14)
  );

  // A15: filtered alpha against the threshold. ALPHA > THRESHOLD is taken as
  // the sign of ACC - (THRESHOLD + 1) * 2^16 mod 2^25, which lies between
  // -2^24 and 2^24. The bound needs no adder, because -(THRESHOLD + 1) is the
  // inverted threshold.
  always_comb begin
    logic [24:2] bound;
    logic [24:2] difference;
    logic accept;

    bound = {1'b1, ~a14.id.threshold, 14'd0};
    difference = a14.sum + a14.carry + bound;
    accept = ~difference[24];
    verdict_next = {accept, a14.id.geom_id, a14.id.prim_id, a14.id.ray_id};
  end

  belfry_lane_register #(
    .WIDTH(64)
  ) u_a15 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a14_valid),
    .d      (verdict_next),
    .q      (verdict_data)
  );

  assign leave = a13_valid;
  assign busy = a14_valid | verdict_valid;

endmodule
