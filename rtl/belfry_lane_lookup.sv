// Lane side of the cache access, stages A9 to A12. A granted request is held
// here while the cache reads its banks, the bilinear weights are formed from
// the fractions on the way, and the cache's returns are registered at A12,
// whose outputs report the lookup to the miss unit in cycle 13.
module belfry_lane_lookup
  import belfry_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,

  // Request at the head of the queue
  input  logic                                 offered,
  input  logic                                 granted,
  input  logic [BANKS-1:0]                     request_mask,
  input  logic [BANKS-1:0][LINE_BITS-1:0]      request_line,
  input  texel_select_t [3:0]                  request_texel,
  input  park_payload_t                        request_payload,
  input  logic [SLOT_BITS-1:0]                 request_slot,
  input  logic                                 request_holds,

  // Cache return in cycle 12
  input  logic [BANKS-1:0][63:0]               ret_word,
  input  logic [BANKS-1:0]                     ret_hit,
  input  logic [BANKS-1:0]                     ret_way,
  input  logic [BANKS-1:0]                     ret_fill_way,

  // Lines a cycle ahead of the report
  output logic                                 a12_valid,
  output logic [BANKS-1:0]                     a12_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0]      a12_line,

  // Report in cycle 13
  output logic                                 a13_valid,
  output logic                                 a13_done,
  output logic                                 a13_holds,
  output logic [SLOT_BITS-1:0]                 a13_slot,
  output logic [BANKS-1:0]                     a13_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0]      a13_line,
  output logic [BANKS-1:0]                     a13_hit,
  output logic [BANKS-1:0]                     a13_way,
  output logic [BANKS-1:0]                     a13_fill_way,
  output park_payload_t                        a13_payload,

  // To the filter
  output logic [BANKS-1:0][63:0]               a13_word,
  output logic [3:0][3:0]                      a13_bank_pick,
  output logic [3:0][7:0]                      a13_byte_pick,
  output logic [3:0][16:0]                     a13_weight
);

  typedef struct packed {
    logic [BANKS-1:0]                mask;
    logic [BANKS-1:0][LINE_BITS-1:0] line;
    texel_select_t [3:0]             texel;
    park_payload_t                   payload;
    logic [SLOT_BITS-1:0]            slot;
    logic                            holds;
  } request_t;

  typedef struct packed {
    request_t    request;
    logic [15:0] product;
  } a10_t;

  // Only the weight of T00 reaches 2^16, the other three fit 16 bits
  typedef struct packed {
    request_t         request;
    logic [16:0]      first_weight;
    logic [3:1][15:0] weight;
  } a11_t;

  typedef struct packed {
    request_t               request;
    logic [3:0][3:0]        bank_pick;
    logic [3:0][7:0]        byte_pick;
    logic [16:0]            first_weight;
    logic [3:1][15:0]       weight;
    logic [BANKS-1:0][63:0] word;
    logic [BANKS-1:0]       hit;
    logic [BANKS-1:0]       way;
    logic [BANKS-1:0]       fill_way;
  } a12_t;

  logic a9_valid;
  logic a10_valid;
  logic a11_valid;
  logic a12_done;
  request_t a9_next;
  request_t a9;
  a10_t a10_next;
  a10_t a10;
  a11_t a11_next;
  a11_t a11;
  a12_t a12_next;
  a12_t a12;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      a9_valid <= 1'b0;
      a10_valid <= 1'b0;
      a11_valid <= 1'b0;
      a13_valid <= 1'b0;
    end else begin
      a9_valid <= granted;
      a10_valid <= a9_valid;
      a11_valid <= a10_valid;
      a13_valid <= a11_valid;
    end
  end

  // A9: loaded whenever a request is offered, valid only if granted
  assign a9_next = '{
    mask: request_mask,
    line: request_line,
    texel: request_texel,
    payload: request_payload,
    slot: request_slot,
    holds: request_holds
  };

  belfry_lane_register #(
    .WIDTH($bits(request_t))
  ) u_a9 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (offered),
    .d      (a9_next),
    .q      (a9)
  );

  // A10: FX * FY, the one product that all four weights need
  assign a10_next.request = a9;
  assign a10_next.product = a9.payload.fx * a9.payload.fy;

  belfry_lane_register #(
    .WIDTH($bits(a10_t))
  ) u_a10 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a9_valid),
    .d      (a10_next),
    .q      (a10)
  );

  // A11: weights for T00, T10, T01, T11 from (256 - FX)(256 - FY) and the like
  always_comb begin
    logic [16:0] x_part;
    logic [16:0] y_part;
    logic [16:0] product;

    x_part = {1'b0, a10.request.payload.fx, 8'd0};
    y_part = {1'b0, a10.request.payload.fy, 8'd0};
    product = {1'b0, a10.product};
    a11_next.request = a10.request;
    a11_next.first_weight = 17'h10000 - x_part - y_part + product;
    a11_next.weight[1] = 16'(x_part - product);
    a11_next.weight[2] = 16'(y_part - product);
    a11_next.weight[3] = a10.product;
  end

  belfry_lane_register #(
    .WIDTH($bits(a11_t))
  ) u_a11 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a10_valid),
    .d      (a11_next),
    .q      (a11)
  );

  // A12: cache return, and the texel selects decoded for the filter's muxes
  always_comb begin
    a12_next.request = a11.request;
    for (int index = 0; index < 4; index++) begin
      a12_next.bank_pick[index] = 4'd1 << a11.request.texel[index].bank;
      a12_next.byte_pick[index] = 8'd1 << a11.request.texel[index].byte_index;
    end
    a12_next.first_weight = a11.first_weight;
    a12_next.weight = a11.weight;
    a12_next.word = ret_word;
    a12_next.hit = ret_hit;
    a12_next.way = ret_way;
    a12_next.fill_way = ret_fill_way;
  end

  belfry_lane_register #(
    .WIDTH($bits(a12_t))
  ) u_a12 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a11_valid),
    .d      (a12_next),
    .q      (a12)
  );

  // Done flag, from a flop for the miss unit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a12_done <= 1'b0;
    end else begin
      a12_done <= &(ret_hit | ~a11.request.mask);
    end
  end

  assign a12_valid = a11_valid;
  assign a12_mask = a11.request.mask;
  assign a12_line = a11.request.line;

  assign a13_done = a12_done;
  assign a13_holds = a12.request.holds;
  assign a13_slot = a12.request.slot;
  assign a13_mask = a12.request.mask;
  assign a13_line = a12.request.line;
  assign a13_hit = a12.hit;
  assign a13_way = a12.way;
  assign a13_fill_way = a12.fill_way;
  assign a13_payload = a12.request.payload;
  assign a13_word = a12.word;
  assign a13_bank_pick = a12.bank_pick;
  assign a13_byte_pick = a12.byte_pick;
  assign a13_weight = {17'(a12.weight[3]), 17'(a12.weight[2]), 17'(a12.weight[1]), a12.first_weight};

endmodule
