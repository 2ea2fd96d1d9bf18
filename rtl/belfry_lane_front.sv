// Lane front end, stages A1 to A8. A new hit is converted to fixed point,
// interpolated and turned into texel coordinates, its threshold is hashed on
// the way and its descriptor is read from the A1 register. A replay carries its
// own coordinates and threshold down the pipeline and rejoins at A7 and A4, so
// only its descriptor read and the texel addressing of A8 are redone.
module belfry_lane_front
  import belfry_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           scan_en,
  input  logic [31:0]                    seed,

  // Admission
  input  logic                           admit,
  input  logic                           take_replay,
  input  logic [HIT_BITS-1:0]            hit_data,
  input  logic [SLOT_BITS-1:0]           slot_id,
  input  logic [SLOT_BITS-1:0]           rp_slot,
  input  logic                           rp_holds,
  input  park_payload_t                  rp_payload,

  // Descriptor macro
  output logic                           desc_read,
  output logic [6:0]                     desc_read_addr,
  input  logic [63:0]                    desc_word,
  input  logic                           desc_port_read,
  output logic [63:0]                    desc_rdata,

  // A8 request
  output logic                           a8_valid,
  output logic [BANKS-1:0]               a8_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] a8_line,
  output texel_select_t [3:0]            a8_texel,
  output park_payload_t                  a8_payload,
  output logic [SLOT_BITS-1:0]           a8_slot,
  output logic                           a8_holds
);

  // What every stage carries
  typedef struct packed {
    logic                 replay;
    logic                 holds;
    logic [SLOT_BITS-1:0] slot;
    logic [23:0]          ray_id;
    logic [31:0]          prim_id;
    logic [6:0]           geom_id;
  } track_t;

  // What a replay brings along
  typedef struct packed {
    logic [7:0]         threshold;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic [7:0]         fx;
    logic [7:0]         fy;
  } carried_t;

  typedef struct packed {
    track_t      track;
    logic        front_face;
    logic [29:0] u0;
    logic [29:0] v0;
    logic [29:0] u1;
    logic [29:0] v1;
    logic [29:0] u2;
    logic [29:0] v2;
    logic [29:0] b1;
    logic [29:0] b2;
    carried_t    carried;
  } a1_t;

  typedef struct packed {
    track_t             track;
    logic signed [23:0] u0;
    logic signed [23:0] v0;
    logic signed [23:0] u1;
    logic signed [23:0] v1;
    logic signed [23:0] u2;
    logic signed [23:0] v2;
    logic signed [17:0] b1;
    logic signed [17:0] b2;
    logic [31:0]        hash;
    carried_t           carried;
  } a2_t;

  // Radix-4 Booth digits of a barycentric weight
  typedef struct packed {
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] negative;
  } digits_t;

  // Each product keeps its own copy of the digits, to limit the fan-out
  typedef struct packed {
    track_t                 track;
    logic signed [23:0]     u0;
    logic signed [23:0]     v0;
    logic [3:0][24:0]       difference;
    digits_t [3:0]          digits;
    logic [31:0]            hash;
    carried_t               carried;
  } a3_t;

  typedef struct packed {
    logic [41:0]  sum;
    logic [36:5]  carry;
    logic         carry_low;
    logic [41:13] third;
    logic         third_low;
  } product_rows_t;

  typedef struct packed {
    track_t                track;
    logic signed [23:0]    u0;
    logic signed [23:0]    v0;
    logic [3:0]            last_negative;
    product_rows_t [3:0]   product;
    logic [7:0]            threshold;
    descriptor_t           descriptor;
    carried_t              carried;
  } a4_t;

  // U and V as a sum row, a carry row and a carry in
  typedef struct packed {
    track_t                  track;
    logic [1:0][28:0]        sum;
    logic [1:0][28:0]        carry;
    logic [1:0]              carry_in;
    logic [7:0]              threshold;
    descriptor_t             descriptor;
    logic [11:0]             width_mask;
    logic [11:0]             height_mask;
    carried_t                carried;
  } a5_t;

  typedef struct packed {
    track_t               track;
    logic signed [28:0]   u;
    logic signed [28:0]   v;
    logic [7:0]           threshold;
    logic [LINE_BITS-1:0] base;
    logic [3:0]           x_shift;
    logic [3:0]           y_shift;
    logic                 wrap_u;
    logic                 wrap_v;
    logic [11:0]          width_mask;
    logic [11:0]          height_mask;
    carried_t             carried;
  } a6_t;

  typedef struct packed {
    track_t               track;
    logic [LINE_BITS-1:0] base;
    logic [9:0]           row_shift;
    logic [11:0]          x_first;
    logic [11:0]          x_second;
    logic [11:0]          y_first;
    logic [11:0]          y_second;
    carried_t             carried;
  } a7_t;

  typedef struct packed {
    logic [BANKS-1:0][LINE_BITS-1:0] line;
    texel_select_t [3:0]             texel;
    park_payload_t                   payload;
    logic [SLOT_BITS-1:0]            slot;
    logic                            holds;
  } a8_t;

  // The rows' constant of two products, 2 * -(2^25 + 2^27 + ... + 2^41), above bit 16
  function automatic logic [28:0] row_constant();
    logic [28:0] constant;
    constant = '0;
    for (int digit = 0; digit < 9; digit++) begin
      constant = constant - (29'd1 << (10 + 2 * digit));
    end
    return constant;
  endfunction

  localparam logic [28:0] ROW_CONSTANT = row_constant();

  // That constant less half a texel, 2^(19 - log2_size), for each size
  function automatic logic [28:0] offset_row(logic [3:0] log2_size);
    logic [28:0] offset;
    offset = '0;
    for (int size = 2; size <= 12; size++) begin
      if (log2_size == 4'(size)) begin
        offset = ROW_CONSTANT - (29'd1 << (19 - size));
      end
    end
    return offset;
  endfunction

  // Booth digits of an 18-bit signed weight
  function automatic digits_t booth_digits(logic [17:0] weight);
    digits_t digits;
    logic [18:0] extended;
    logic [2:0] group;

    extended = {weight, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      group = extended[2*digit+:3];
      digits.one[digit] = group[1] ^ group[0];
      digits.two[digit] = (group == 3'b100) | (group == 3'b011);
      digits.negative[digit] = group[2] & ~(group[1] & group[0]);
    end
    return digits;
  endfunction

  logic a1_valid;
  logic a2_valid;
  logic a3_valid;
  logic a4_valid;
  logic a5_valid;
  logic a6_valid;
  logic a7_valid;

  a1_t a1_next;
  a1_t a1;
  a2_t a2_next;
  a2_t a2;
  a3_t a3_next;
  a3_t a3;
  a4_t a4_next;
  a4_t a4;
  a5_t a5_next;
  a5_t a5;
  a6_t a6_next;
  a6_t a6;
  a7_t a7_next;
  a7_t a7;
  a8_t a8_next;
  a8_t a8;
  logic [BANKS-1:0] mask_next;

  // Stage valids
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
      a7_valid <= 1'b0;
      a8_valid <= 1'b0;
    end else begin
      a1_valid <= admit;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      a6_valid <= a5_valid;
      a7_valid <= a6_valid;
      a8_valid <= a7_valid;
    end
  end

  // A1: admitted hit or replay, with the exponents decoded; the hit's fields are don't care for a replay
  always_comb begin
    a1_next.track.replay = take_replay;
    a1_next.front_face = hit_data[63];
    a1_next.carried.threshold = rp_payload.threshold;
    a1_next.carried.x0 = rp_payload.x0;
    a1_next.carried.y0 = rp_payload.y0;
    a1_next.carried.fx = rp_payload.fx;
    a1_next.carried.fy = rp_payload.fy;
    if (take_replay) begin
      a1_next.track.holds = rp_holds;
      a1_next.track.slot = rp_slot;
      a1_next.track.ray_id = rp_payload.ray_id;
      a1_next.track.prim_id = rp_payload.prim_id;
      a1_next.track.geom_id = rp_payload.geom_id;
    end else begin
      a1_next.track.holds = 1'b0;
      a1_next.track.slot = slot_id;
      a1_next.track.ray_id = hit_data[23:0];
      a1_next.track.prim_id = hit_data[55:24];
      a1_next.track.geom_id = hit_data[62:56];
    end
  end

  belfry_lane_fp_unpack #(.FRACTION(16), .WIDTH(18)) u_unpack_b1 (.value(hit_data[95:64]), .unpacked(a1_next.b1));
  belfry_lane_fp_unpack #(.FRACTION(16), .WIDTH(18)) u_unpack_b2 (.value(hit_data[127:96]), .unpacked(a1_next.b2));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_u0 (.value(hit_data[159:128]), .unpacked(a1_next.u0));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_v0 (.value(hit_data[191:160]), .unpacked(a1_next.v0));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_u1 (.value(hit_data[223:192]), .unpacked(a1_next.u1));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_v1 (.value(hit_data[255:224]), .unpacked(a1_next.v1));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_u2 (.value(hit_data[287:256]), .unpacked(a1_next.u2));
  belfry_lane_fp_unpack #(.FRACTION(20), .WIDTH(24)) u_unpack_v2 (.value(hit_data[319:288]), .unpacked(a1_next.v2));

  belfry_lane_register #(
    .WIDTH($bits(a1_t))
  ) u_a1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (admit),
    .d      (a1_next),
    .q      (a1)
  );

  // A2: conversion, hash round one, descriptor address
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_u0 (.unpacked(a1.u0), .fixed(a2_next.u0));
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_v0 (.unpacked(a1.v0), .fixed(a2_next.v0));
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_u1 (.unpacked(a1.u1), .fixed(a2_next.u1));
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_v1 (.unpacked(a1.v1), .fixed(a2_next.v1));
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_u2 (.unpacked(a1.u2), .fixed(a2_next.u2));
  belfry_lane_fp_convert #(.WIDTH(24)) u_convert_v2 (.unpacked(a1.v2), .fixed(a2_next.v2));
  belfry_lane_fp_convert #(.WIDTH(18)) u_convert_b1 (.unpacked(a1.b1), .fixed(a2_next.b1));
  belfry_lane_fp_convert #(.WIDTH(18)) u_convert_b2 (.unpacked(a1.b2), .fixed(a2_next.b2));

  always_comb begin
    logic [31:0] key;
    logic [31:0] mixed;

    key = {a1.front_face, 7'd0, a1.track.ray_id};
    mixed = (seed ^ a1.track.prim_id) + key;
    a2_next.hash = mixed ^ {mixed[20:0], mixed[31:21]} ^ {mixed[6:0], mixed[31:7]};
    a2_next.track = a1.track;
    a2_next.carried = a1.carried;
  end

  assign desc_read = a1_valid;
  assign desc_read_addr = a1.track.geom_id;

  belfry_lane_register #(
    .WIDTH($bits(a2_t))
  ) u_a2 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a1_valid),
    .d      (a2_next),
    .q      (a2)
  );

  // A3: edge differences, hash round two, descriptor word
  always_comb begin
    logic [31:0] mixed;

    a3_next.track = a2.track;
    a3_next.u0 = a2.u0;
    a3_next.v0 = a2.v0;
    a3_next.difference[0] = 25'(a2.u1) - 25'(a2.u0);
    a3_next.difference[1] = 25'(a2.u2) - 25'(a2.u0);
    a3_next.difference[2] = 25'(a2.v1) - 25'(a2.v0);
    a3_next.difference[3] = 25'(a2.v2) - 25'(a2.v0);
    a3_next.digits[0] = booth_digits(a2.b1);
    a3_next.digits[1] = booth_digits(a2.b2);
    a3_next.digits[2] = booth_digits(a2.b1);
    a3_next.digits[3] = booth_digits(a2.b2);
    mixed = a2.hash + {a2.track.prim_id[15:0], a2.track.prim_id[31:16]} + 32'h9e3779b9;
    a3_next.hash = mixed ^ {mixed[24:0], mixed[31:25]} ^ {mixed[12:0], mixed[31:13]};
    a3_next.carried = a2.carried;
  end

  belfry_lane_register #(
    .WIDTH($bits(a3_t))
  ) u_a3 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a2_valid),
    .d      (a3_next),
    .q      (a3)
  );

  // The descriptor register also serves register-port reads while drained
  belfry_lane_register #(
    .WIDTH(64)
  ) u_a3_descriptor (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a2_valid | desc_port_read),
    .d      (desc_word),
    .q      (desc_rdata)
  );

  // A4: products as three rows each, hash round three, descriptor fields as used
  for (genvar index = 0; index < 4; index++) begin : g_product
    belfry_lane_product u_product (
      .one       (a3.digits[index].one),
      .two       (a3.digits[index].two),
      .negative  (a3.digits[index].negative),
      .difference(a3.difference[index]),
      .sum       (a4_next.product[index].sum),
      .carry     (a4_next.product[index].carry),
      .carry_low (a4_next.product[index].carry_low),
      .third     (a4_next.product[index].third),
      .third_low (a4_next.product[index].third_low)
    );
  end

  always_comb begin
    logic [31:0] mixed;
    logic [3:0] log2_w;
    logic [3:0] log2_h;

    mixed = a3.hash + {a3.hash[18:0], a3.hash[31:19]};
    a4_next.threshold = a3.track.replay ? a3.carried.threshold : mixed[31:24] ^ mixed[15:8];

    log2_w = desc_rdata[27:24];
    log2_h = desc_rdata[31:28];
    if (log2_w < 4'd3) begin
      log2_w = 4'd3;
    end else if (log2_w > 4'd12) begin
      log2_w = 4'd12;
    end
    if (log2_h < 4'd2) begin
      log2_h = 4'd2;
    end else if (log2_h > 4'd12) begin
      log2_h = 4'd12;
    end
    a4_next.descriptor.base = desc_rdata[22:0];
    a4_next.descriptor.log2_w = log2_w;
    a4_next.descriptor.log2_h = log2_h;
    a4_next.descriptor.wrap_u = desc_rdata[32];
    a4_next.descriptor.wrap_v = desc_rdata[33];

    for (int index = 0; index < 4; index++) begin
      a4_next.last_negative[index] = a3.digits[index].negative[8];
    end

    a4_next.track = a3.track;
    a4_next.u0 = a3.u0;
    a4_next.v0 = a3.v0;
    a4_next.carried = a3.carried;
  end

  belfry_lane_register #(
    .WIDTH($bits(a4_t))
  ) u_a4 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a3_valid),
    .d      (a4_next),
    .q      (a4)
  );

  // A5: each product floored at bit 16 as its high rows and the carry out of
  // its low bits, then U and V as origin, less half a texel, plus both products
  logic [3:0][28:0] high_sum;
  logic [3:0][28:0] high_carry;
  logic [3:0] low_carry;
  logic [1:0][5:0][28:0] axis_rows;
  logic [1:0][1:0][28:0] axis_reduced;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [44:0] first;
      logic [44:0] second;
      logic [44:0] third;
      logic [44:0] resolved_sum;
      logic [44:0] resolved_carry;
      logic [16:0] low;

      first = {3'd0, a4.product[index].sum};
      second = {8'd0, a4.product[index].carry, 1'b0, a4.product[index].carry_low, 3'd0};
      third = {3'd0, a4.product[index].third, 1'b0, a4.product[index].third_low, 11'd0};
      resolved_sum = first ^ second ^ third;
      resolved_carry = ((first & second) | (first & third) | (second & third)) << 1;
      low = 17'(resolved_sum[15:0]) + 17'(resolved_carry[15:0]);
      low_carry[index] = low[16];
      high_sum[index] = resolved_sum[44:16];
      high_carry[index] = resolved_carry[44:16];
    end

    // The offset row is zero below bit 7, which leaves room for the sum of
    // the last digits' +1 of both products
    axis_rows[0][0] = 29'(a4.u0);
    axis_rows[0][1] = offset_row(a4.descriptor.log2_w);
    axis_rows[1][0] = 29'(a4.v0);
    axis_rows[1][1] = offset_row(a4.descriptor.log2_h);
    for (int axis = 0; axis < 2; axis++) begin
      logic first_negative;
      logic second_negative;

      first_negative = a4.last_negative[2*axis];
      second_negative = a4.last_negative[2*axis+1];
      axis_rows[axis][1][1:0] = {first_negative & second_negative, first_negative ^ second_negative};
      axis_rows[axis][2] = high_sum[2*axis];
      axis_rows[axis][3] = high_carry[2*axis];
      axis_rows[axis][4] = high_sum[2*axis+1];
      axis_rows[axis][5] = high_carry[2*axis+1];
    end
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    belfry_lane_csa_tree #(
      .ROWS (6),
      .WIDTH(29)
    ) u_tree (
      .rows        (axis_rows[axis]),
      .reduced_rows(axis_reduced[axis])
    );

    // The carry row's free bit 0 takes the second product's low carry
    assign a5_next.sum[axis] = axis_reduced[axis][0];
    assign a5_next.carry[axis] = {axis_reduced[axis][1][28:1], low_carry[2*axis+1]};
    assign a5_next.carry_in[axis] = low_carry[2*axis];

    always_comb begin
      assert (axis_reduced[axis][1][0] == 1'b0);
    end
  end

  always_comb begin
    a5_next.width_mask = 12'((13'd1 << a4.descriptor.log2_w) - 13'd1);
    a5_next.height_mask = 12'((13'd1 << a4.descriptor.log2_h) - 13'd1);
    a5_next.track = a4.track;
    a5_next.threshold = a4.threshold;
    a5_next.descriptor = a4.descriptor;
    a5_next.carried = a4.carried;
  end

  belfry_lane_register #(
    .WIDTH($bits(a5_t))
  ) u_a5 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a4_valid),
    .d      (a5_next),
    .q      (a5)
  );

  // A6: interpolated U and V, less half a texel
  always_comb begin
    a6_next.u = a5.sum[0] + a5.carry[0] + 29'(a5.carry_in[0]);
    a6_next.v = a5.sum[1] + a5.carry[1] + 29'(a5.carry_in[1]);
    a6_next.track = a5.track;
    a6_next.threshold = a5.threshold;
    a6_next.base = a5.descriptor.base;
    a6_next.x_shift = 4'd12 - a5.descriptor.log2_w;
    a6_next.y_shift = 4'd12 - a5.descriptor.log2_h;
    a6_next.wrap_u = a5.descriptor.wrap_u;
    a6_next.wrap_v = a5.descriptor.wrap_v;
    a6_next.width_mask = a5.width_mask;
    a6_next.height_mask = a5.height_mask;
    a6_next.carried = a5.carried;
  end

  belfry_lane_register #(
    .WIDTH($bits(a6_t))
  ) u_a6 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a5_valid),
    .d      (a6_next),
    .q      (a6)
  );

  // A7: texel origin, fraction and neighbours, or the replay's own
  logic signed [12:0] x_origin;
  logic signed [12:0] y_origin;
  logic [7:0] x_fraction;
  logic [7:0] y_fraction;
  logic [11:0] x_first;
  logic [11:0] x_second;
  logic [11:0] y_first;
  logic [11:0] y_second;
  logic [11:0] x_first_carried;
  logic [11:0] x_second_carried;
  logic [11:0] y_first_carried;
  logic [11:0] y_second_carried;

  belfry_lane_coords u_coords_x (
    .position (a6.u),
    .shift    (a6.x_shift),
    .size_mask(a6.width_mask),
    .wrap     (a6.wrap_u),
    .origin   (x_origin),
    .fraction (x_fraction),
    .first    (x_first),
    .second   (x_second)
  );

  belfry_lane_coords u_coords_y (
    .position (a6.v),
    .shift    (a6.y_shift),
    .size_mask(a6.height_mask),
    .wrap     (a6.wrap_v),
    .origin   (y_origin),
    .fraction (y_fraction),
    .first    (y_first),
    .second   (y_second)
  );

  // A replay's neighbours, so that its select comes last
  belfry_lane_neighbors u_neighbors_x_carried (
    .origin   (a6.carried.x0),
    .size_mask(a6.width_mask),
    .wrap     (a6.wrap_u),
    .first    (x_first_carried),
    .second   (x_second_carried)
  );

  belfry_lane_neighbors u_neighbors_y_carried (
    .origin   (a6.carried.y0),
    .size_mask(a6.height_mask),
    .wrap     (a6.wrap_v),
    .first    (y_first_carried),
    .second   (y_second_carried)
  );

  always_comb begin
    a7_next.track = a6.track;
    a7_next.base = a6.base;
    a7_next.row_shift = 10'd1 << (4'd9 - a6.x_shift);
    a7_next.carried.threshold = a6.threshold;
    if (a6.track.replay) begin
      a7_next.carried.x0 = a6.carried.x0;
      a7_next.carried.y0 = a6.carried.y0;
      a7_next.carried.fx = a6.carried.fx;
      a7_next.carried.fy = a6.carried.fy;
      a7_next.x_first = x_first_carried;
      a7_next.x_second = x_second_carried;
      a7_next.y_first = y_first_carried;
      a7_next.y_second = y_second_carried;
    end else begin
      a7_next.carried.x0 = x_origin;
      a7_next.carried.y0 = y_origin;
      a7_next.carried.fx = x_fraction;
      a7_next.carried.fy = y_fraction;
      a7_next.x_first = x_first;
      a7_next.x_second = x_second;
      a7_next.y_first = y_first;
      a7_next.y_second = y_second;
    end
  end

  belfry_lane_register #(
    .WIDTH($bits(a7_t))
  ) u_a7 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a6_valid),
    .d      (a7_next),
    .q      (a7)
  );

  // A8: banks, lines and texel selects
  belfry_lane_address u_address (
    .base     (a7.base),
    .row_shift(a7.row_shift),
    .x_first  (a7.x_first),
    .x_second (a7.x_second),
    .y_first  (a7.y_first),
    .y_second (a7.y_second),
    .mask     (mask_next),
    .line     (a8_next.line),
    .texel    (a8_next.texel)
  );

  always_comb begin
    a8_next.payload.ray_id = a7.track.ray_id;
    a8_next.payload.prim_id = a7.track.prim_id;
    a8_next.payload.geom_id = a7.track.geom_id;
    a8_next.payload.threshold = a7.carried.threshold;
    a8_next.payload.x0 = a7.carried.x0;
    a8_next.payload.y0 = a7.carried.y0;
    a8_next.payload.fx = a7.carried.fx;
    a8_next.payload.fy = a7.carried.fy;
    a8_next.slot = a7.track.slot;
    a8_next.holds = a7.track.holds;
  end

  belfry_lane_register #(
    .WIDTH($bits(a8_t))
  ) u_a8 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (a7_valid),
    .d      (a8_next),
    .q      (a8)
  );

  // The mask is kept apart and cleared without a request, for the arbitration
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a8_mask <= '0;
    end else begin
      a8_mask <= a7_valid ? mask_next : '0;
    end
  end

  assign a8_line = a8.line;
  assign a8_texel = a8.texel;
  assign a8_payload = a8.payload;
  assign a8_slot = a8.slot;
  assign a8_holds = a8.holds;

endmodule
