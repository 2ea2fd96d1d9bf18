// Bit-exact reference model of the verdict computation
package belfry_model;

  // Errors seen by every part of the bench
  int error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Hit word, bit 319 first
  typedef struct packed {
    logic [31:0] v2;
    logic [31:0] u2;
    logic [31:0] v1;
    logic [31:0] u1;
    logic [31:0] v0;
    logic [31:0] u0;
    logic [31:0] b2;
    logic [31:0] b1;
    logic front_face;
    logic [6:0] geom_id;
    logic [31:0] prim_id;
    logic [23:0] ray_id;
  } hit_t;

  // One axis after scaling, wrap or clamp
  typedef struct {
    longint scaled;
    int floor;
    int first;
    int fraction;
    int near;
    int far;
  } axis_t;

  // Everything a hit touches in the cache
  typedef struct packed {
    logic [3:0][22:0] line;
    logic [3:0][1:0] bank;
    logic [3:0][2:0] byte_index;
    logic [3:0] bank_mask;
  } footprint_t;

  // Conversion
  function automatic longint fix(logic [31:0] f, int frac_bits, int width);
    longint high;
    longint low;
    longint mantissa;
    longint magnitude;
    int exponent;
    int shift;

    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    exponent = int'(f[30:23]);
    if (exponent == 255) begin
      if (f[22:0] != 0)
        return 0;
      return f[31] ? low : high;
    end
    if (exponent == 0)
      return 0;

    mantissa = longint'({1'b1, f[22:0]});
    shift = exponent - 150 + frac_bits;
    if (shift >= 38)
      magnitude = longint'(1) <<< 61;
    else if (shift >= 0)
      magnitude = mantissa <<< shift;
    else if (shift > -40)
      magnitude = mantissa >>> (-shift);
    else
      magnitude = 0;
    if (f[31])
      magnitude = -magnitude;

    if (magnitude > high)
      return high;
    if (magnitude < low)
      return low;
    return magnitude;
  endfunction

  // Interpolation, 20 fraction bits
  function automatic longint interpolate(logic [31:0] c0, logic [31:0] c1, logic [31:0] c2,
                                         logic [31:0] b1, logic [31:0] b2);
    longint p0;
    longint p1;
    longint p2;
    longint w1;
    longint w2;

    p0 = fix(c0, 20, 24);
    p1 = fix(c1, 20, 24);
    p2 = fix(c2, 20, 24);
    w1 = fix(b1, 16, 18);
    w2 = fix(b2, 16, 18);
    return p0 + ((w1 * (p1 - p0)) >>> 16) + ((w2 * (p2 - p0)) >>> 16);
  endfunction

  // Descriptor fields as used
  function automatic int log2_width(logic [63:0] descriptor);
    int value;
    value = int'(descriptor[27:24]);
    return value < 3 ? 3 : (value > 12 ? 12 : value);
  endfunction

  function automatic int log2_height(logic [63:0] descriptor);
    int value;
    value = int'(descriptor[31:28]);
    return value < 2 ? 2 : (value > 12 ? 12 : value);
  endfunction

  // Texel coordinates on one axis
  function automatic axis_t axis(longint coordinate, int log2_size, logic wrap);
    axis_t result;
    int size;

    size = 1 << log2_size;
    result.scaled = (coordinate <<< log2_size) - (longint'(1) <<< 19);
    result.floor = int'(result.scaled >>> 20);
    result.fraction = int'(result.scaled[19:12]);
    if (wrap) begin
      result.first = result.floor & (size - 1);
      result.near = result.first;
      result.far = (result.first + 1) & (size - 1);
    end else begin
      result.first = result.floor < -1 ? -1 : (result.floor > size - 1 ? size - 1 : result.floor);
      result.near = result.first < 0 ? 0 : result.first;
      result.far = result.first + 1 > size - 1 ? size - 1 : result.first + 1;
    end
    return result;
  endfunction

  function automatic axis_t axis_x(hit_t hit, logic [63:0] descriptor);
    return axis(interpolate(hit.u0, hit.u1, hit.u2, hit.b1, hit.b2), log2_width(descriptor), descriptor[32]);
  endfunction

  function automatic axis_t axis_y(hit_t hit, logic [63:0] descriptor);
    return axis(interpolate(hit.v0, hit.v1, hit.v2, hit.b1, hit.b2), log2_height(descriptor), descriptor[33]);
  endfunction

  // Texel addressing
  function automatic logic [22:0] texel_line(logic [63:0] descriptor, int x, int y);
    longint line;
    line = longint'(descriptor[22:0]) + longint'(y >> 2) * longint'((1 << log2_width(descriptor)) >> 3)
           + longint'(x >> 3);
    return line[22:0];
  endfunction

  function automatic logic [1:0] texel_bank(int x, int y);
    return 2'(2 * ((y >> 1) & 1) + ((x >> 2) & 1));
  endfunction

  function automatic logic [2:0] texel_byte(int x, int y);
    return 3'(4 * (y & 1) + (x & 3));
  endfunction

  // L1 memory image, a pure function of line and generation
  function automatic logic [63:0] mix(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  localparam logic [3:0] OPAQUE_REGION = 4'hE;
  localparam logic [3:0] CLEAR_REGION = 4'hD;

  // Lines in two regions are all opaque or all clear. Elsewhere a quarter of
  // the texels are 0, a quarter 255 and the rest random, like cut-out foliage.
  function automatic logic [255:0] line_data(logic [22:0] line, int unsigned generation);
    logic [255:0] data;
    logic [63:0] random;
    logic [63:0] shape;

    if (line[22:19] == OPAQUE_REGION)
      return {256{1'b1}};
    if (line[22:19] == CLEAR_REGION)
      return '0;
    for (int word = 0; word < 4; word++) begin
      random = mix({generation[15:0], 7'd0, line, 16'(word), 2'd1});
      shape = mix({generation[15:0], 7'd0, line, 16'(word), 2'd2});
      for (int k = 0; k < 8; k++) begin
        case (shape[8*k +: 2])
          2'd0: data[64*word + 8*k +: 8] = 8'h00;
          2'd1: data[64*word + 8*k +: 8] = 8'hFF;
          default: data[64*word + 8*k +: 8] = random[8*k +: 8];
        endcase
      end
    end
    return data;
  endfunction

  function automatic int texel(logic [63:0] descriptor, int x, int y, int unsigned generation);
    logic [255:0] data;
    data = line_data(texel_line(descriptor, x, y), generation);
    return int'(data[64 * texel_bank(x, y) + 8 * texel_byte(x, y) +: 8]);
  endfunction

  // Footprint of a hit: texels 00, 10, 01, 11
  function automatic footprint_t footprint(hit_t hit, logic [63:0] descriptor);
    footprint_t result;
    axis_t ax;
    axis_t ay;
    int x;
    int y;

    ax = axis_x(hit, descriptor);
    ay = axis_y(hit, descriptor);
    result.bank_mask = '0;
    for (int t = 0; t < 4; t++) begin
      x = (t & 1) ? ax.far : ax.near;
      y = (t & 2) ? ay.far : ay.near;
      result.line[t] = texel_line(descriptor, x, y);
      result.bank[t] = texel_bank(x, y);
      result.byte_index[t] = texel_byte(x, y);
      result.bank_mask[texel_bank(x, y)] = 1'b1;
    end
    return result;
  endfunction

  // Filter
  function automatic int widen(int value);
    return value + (value >> 7);
  endfunction

  function automatic int alpha(hit_t hit, logic [63:0] descriptor, int unsigned generation);
    return alpha_at(interpolate(hit.u0, hit.u1, hit.u2, hit.b1, hit.b2),
                    interpolate(hit.v0, hit.v1, hit.v2, hit.b1, hit.b2), descriptor, generation);
  endfunction

  // Filtered alpha at interpolated U and V, 20 fraction bits
  function automatic int alpha_at(longint u, longint v, logic [63:0] descriptor, int unsigned generation);
    axis_t ax;
    axis_t ay;
    longint sum;
    int gx;
    int gy;

    ax = axis(u, log2_width(descriptor), descriptor[32]);
    ay = axis(v, log2_height(descriptor), descriptor[33]);
    gx = 256 - ax.fraction;
    gy = 256 - ay.fraction;
    sum = longint'(gx * gy * widen(texel(descriptor, ax.near, ay.near, generation)))
        + longint'(ax.fraction * gy * widen(texel(descriptor, ax.far, ay.near, generation)))
        + longint'(gx * ay.fraction * widen(texel(descriptor, ax.near, ay.far, generation)))
        + longint'(ax.fraction * ay.fraction * widen(texel(descriptor, ax.far, ay.far, generation)));
    return int'(sum >> 16);
  endfunction

  // Threshold hash
  function automatic logic [31:0] rotl(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [7:0] threshold(hit_t hit, logic [31:0] seed);
    logic [31:0] k;
    logic [31:0] a;
    logic [31:0] h1;
    logic [31:0] b;
    logic [31:0] h2;
    logic [31:0] c;

    k = {hit.front_face, 7'b0, hit.ray_id};
    a = (seed ^ hit.prim_id) + k;
    h1 = a ^ rotl(a, 11) ^ rotl(a, 25);
    b = h1 + rotl(hit.prim_id, 16) + 32'h9E3779B9;
    h2 = b ^ rotl(b, 7) ^ rotl(b, 19);
    c = h2 + rotl(h2, 13);
    return c[31:24] ^ c[15:8];
  endfunction

  // Verdict word
  function automatic logic [63:0] verdict(hit_t hit, logic [63:0] descriptor, logic [31:0] seed,
                                          int unsigned generation);
    logic accept;
    accept = alpha(hit, descriptor, generation) > int'(threshold(hit, seed));
    return {accept, hit.geom_id, hit.prim_id, hit.ray_id};
  endfunction

  // FP32 near value / 2^frac_bits, mantissa truncated
  function automatic logic [31:0] fp32(longint value, int frac_bits);
    logic sign;
    longint magnitude;
    longint mantissa;
    int top;
    int exponent;

    sign = value < 0;
    magnitude = sign ? -value : value;
    if (magnitude == 0)
      return {sign, 31'd0};
    top = 62;
    while (magnitude[top] == 1'b0)
      top--;
    exponent = top - frac_bits + 127;
    mantissa = top >= 23 ? magnitude >>> (top - 23) : magnitude <<< (23 - top);
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 8'd0, 23'(mantissa >>> (1 - exponent))};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

endpackage
