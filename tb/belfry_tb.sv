// Top-level testbench of the any-hit filter
module belfry_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import belfry_model::*;

  // Clocks and resets
  real period_ns = 0.69;
  real cfg_period_ns = 4.0;
  real cfg_shift_ns = 0.0;
  int unsigned seed_value = 1;
  string test_name = "workload";
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    real phase;
    real shift;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed_value));
    phase = 0.37 + 0.13 * (seed_value % 23);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(phase);

        // A shift lengthens one half period once, which moves cfg_clk against clk
        forever begin
          shift = cfg_shift_ns;
          cfg_shift_ns = 0.0;
          #(cfg_period_ns / 2.0 + shift);
          cfg_clk = ~cfg_clk;
        end
      end
    join
  end

  // Block ports
  logic [1:0]   hit_valid;
  logic [639:0] hit_data;
  logic [1:0]   hit_credit;
  logic [1:0]   verdict_valid;
  logic [127:0] verdict_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [22:0]  miss_line;
  logic [3:0]   miss_id;
  logic         fill_valid;
  logic         fill_ready;
  logic [3:0]   fill_id;
  logic [255:0] fill_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [63:0]  reg_wdata;
  logic [63:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;
  logic [1:0]   hit_uncredited;

  belfry_ahf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_credit    (hit_credit),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench parts
  belfry_hit_sender #(.LANE(0)) u_send0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .credit     (hit_credit[0]),
    .valid      (hit_valid[0]),
    .data       (hit_data[319:0]),
    .uncredited (hit_uncredited[0])
  );

  belfry_hit_sender #(.LANE(1)) u_send1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .credit     (hit_credit[1]),
    .valid      (hit_valid[1]),
    .data       (hit_data[639:320]),
    .uncredited (hit_uncredited[1])
  );

  belfry_l1 u_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_line  (miss_line),
    .miss_id    (miss_id),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_id    (fill_id),
    .fill_data  (fill_data)
  );

  belfry_reg_driver u_reg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  belfry_verdict_checker u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_uncredited (hit_uncredited),
    .hit_credit     (hit_credit),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_id        (miss_id),
    .fill_ready     (fill_ready),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // Bench state
  logic [63:0] random_state = 64'h1;
  int unsigned ray_count = 0;
  logic [63:0] texture [128];
  bit texture_known [128];
  logic [31:0] frame_seed = '0;
  bit error_expected = 0;
  int parked_expected = -1;
  bit passed = 0;
  int accesses = 0;

  // Release 1.4 makes the protocol error bit write-one-to-clear. Release 1.3's port ignores
  // every write to the status register, and the bench follows whichever is built.
`ifdef BELFRY_STATUS_CLEAR
  localparam bit STATUS_CLEAR = 1;
`else
  localparam bit STATUS_CLEAR = 0;
`endif

  // Traffic profile
  int geoms [$];
  int share_percent = 0;
  int special_percent = 0;
  int outside_percent = 0;
  int wide_percent = 10;
  int last_geom = 0;
  longint last_u = 0;
  longint last_v = 0;
  bit traffic_on = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic longint spread(longint limit);
    if (limit <= 0)
      return 0;
    return longint'({next_random(), next_random()} % (2 * limit + 1)) - limit;
  endfunction

  // Descriptors
  function automatic logic [63:0] make_descriptor(logic [22:0] base, int log2_w, int log2_h,
                                                  bit wrap_u, bit wrap_v);
    logic [29:0] spare;
    spare = 30'(next_random());
    return {spare, wrap_v, wrap_u, 4'(log2_h), 4'(log2_w), 1'b0, base};
  endfunction

  // One texel in U or V units of 2^-20, for a texture of 2^log2_size
  function automatic longint texel_units(int log2_size);
    return longint'(1) <<< (20 - log2_size);
  endfunction

  // Hit words
  function automatic logic [31:0] coordinate(longint value);
    return fp32((value <<< 4) + longint'(below(16)), 24);
  endfunction

  function automatic logic [31:0] special();
    logic [31:0] values [24];
    values = '{32'h7FC00000, 32'hFFC00001, 32'h7F800000, 32'hFF800000, 32'h00000000, 32'h80000000,
               32'h00000001, 32'h807FFFFF, 32'h00800000, 32'h7149F2CA, 32'hF149F2CA, 32'h41000000,
               32'hC1000000, 32'h40FFFFFF, 32'h3F800000, 32'h3F7FFFFF, 32'h35800000, 32'h35000000,
               32'hB5800000, 32'hB4800000, 32'h40000000, 32'hC0000000, 32'hBF800000, 32'h3BA3D70A};
    return values[below(24)];
  endfunction

  function automatic hit_t make_hit(int geom, longint centre_u, longint centre_v, longint reach_u,
                                    longint reach_v, bit outside);
    hit_t hit;
    longint b1;
    longint b2;

    ray_count++;
    hit.ray_id = 24'(ray_count * 32'h009E3779);
    hit.prim_id = next_random();
    hit.front_face = next_random() & 1;
    hit.geom_id = 7'(geom);
    hit.u0 = coordinate(centre_u + spread(reach_u));
    hit.v0 = coordinate(centre_v + spread(reach_v));
    hit.u1 = coordinate(centre_u + spread(reach_u));
    hit.v1 = coordinate(centre_v + spread(reach_v));
    hit.u2 = coordinate(centre_u + spread(reach_u));
    hit.v2 = coordinate(centre_v + spread(reach_v));
    if (outside) begin
      b1 = spread(longint'(5) <<< 15);
      b2 = spread(longint'(5) <<< 15);
    end else begin
      b1 = longint'(below(65537));
      b2 = longint'(below(65537 - int'(b1)));
    end
    hit.b1 = fp32((b1 <<< 4) + longint'(below(16)), 20);
    hit.b2 = fp32((b2 <<< 4) + longint'(below(16)), 20);
    return hit;
  endfunction

  // Hit near texel position (x, y), given in 1/256 texel
  function automatic hit_t hit_near(int geom, longint x, longint y, longint reach_x, longint reach_y,
                                    bit outside);
    int log2_w;
    int log2_h;

    log2_w = log2_width(texture[geom]);
    log2_h = log2_height(texture[geom]);
    return make_hit(geom, x <<< (12 - log2_w), y <<< (12 - log2_h), reach_x <<< (12 - log2_w),
                    reach_y <<< (12 - log2_h), outside);
  endfunction

  function automatic hit_t with_specials(hit_t hit);
    if (chance(40)) hit.u0 = special();
    if (chance(25)) hit.v1 = special();
    if (chance(20)) hit.u2 = special();
    if (chance(30)) hit.b1 = special();
    if (chance(30)) hit.b2 = special();
    return hit;
  endfunction

  // Random traffic after the profile
  function automatic hit_t random_hit(int lane);
    hit_t hit;
    int geom;
    int size_w;
    int size_h;
    longint reach;

    if (lane == 1 && chance(share_percent)) begin
      hit = make_hit(last_geom, last_u, last_v, texel_units(12), texel_units(12), 0);
    end else begin
      geom = geoms[below(geoms.size())];
      size_w = 1 << log2_width(texture[geom]);
      size_h = 1 << log2_height(texture[geom]);
      last_geom = geom;
      last_u = longint'(below(1 << 20) + below(1 << 18)) - (longint'(1) <<< 17);
      last_v = longint'(below(1 << 20) + below(1 << 18)) - (longint'(1) <<< 17);
      if (chance(wide_percent))
        reach = longint'(below(1 << 19));
      else if (chance(30))
        reach = longint'(below(32)) * texel_units(log2_width(texture[geom]));
      else
        reach = longint'(below(512)) * texel_units(log2_width(texture[geom])) / 256;
      hit = make_hit(geom, last_u, last_v, reach, reach, chance(outside_percent));
    end
    if (chance(special_percent))
      hit = with_specials(hit);
    return hit;
  endfunction

  // Steady-state hits: lane 0 only in bank 0, lane 1 only in bank 3
  function automatic hit_t workload_hit(int lane);
    hit_t hit;
    footprint_t where;
    longint x;
    longint y;

    for (int attempt = 0; attempt < 400; attempt++) begin
      x = 256 * (8 * below(8) + (lane == 0 ? 2 : 6));
      y = 256 * (4 * below(16) + (lane == 0 ? 1 : 3));
      hit = hit_near(0, x, y, 300, 100, 0);
      where = footprint(hit, texture[0]);
      if (where.bank_mask == (lane == 0 ? 4'b0001 : 4'b1000))
        return hit;
    end
    $fatal(1, "bench: no conflict-free footprint found for lane %0d", lane);
    return hit;
  endfunction

  // Lane access
  task automatic feed(int lane, hit_t hit);
    int waited;

    waited = 0;
    while ((lane == 0 ? u_send0.depth() : u_send1.depth()) >= 4) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        bench_error($sformatf("lane %0d: no credit for %0d cycles, %0d verdicts missing", lane, waited,
               u_check.pending_count()));
        u_check.report_missing(8);
        $finish;
      end
    end
    if (lane == 0)
      u_send0.push(hit);
    else
      u_send1.push(hit);
  endtask

  task automatic set_offer(int percent);
    u_send0.offer_percent = percent;
    u_send1.offer_percent = percent;
  endtask

  task automatic random_traffic(int lane, int count);
    for (int i = 0; i < count; i++)
      feed(lane, random_hit(lane));
  endtask

  task automatic wait_idle(int limit);
    int waited;

    waited = 0;
    while (u_send0.depth() > 0 || u_send1.depth() > 0 || hit_valid != 2'b00 ||
           u_check.pending_count() > 0 || u_l1.outstanding > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no progress: %0d verdicts missing and %0d fills outstanding after %0d cycles",
               u_check.pending_count(), u_l1.outstanding, limit));
        u_check.report_missing(8);
        $finish;
      end
    end
    repeat (8)
      @(posedge clk);
  endtask

  task automatic check_credits();
    if (u_send0.credits != 4 || u_send1.credits != 4)
      bench_error($sformatf("credits held when idle: lane 0 %0d, lane 1 %0d, expected four each",
             u_send0.credits, u_send1.credits));
  endtask

  // Register accesses
  task automatic port_access(bit immediate, bit write, logic [7:0] address, logic [63:0] value,
                             output logic [63:0] read_data, output bit lost);
    if (!immediate)
      @(negedge cfg_clk);
    u_reg.access(write, address, value, read_data, lost);
    accesses++;
  endtask

  task automatic write_register(logic [7:0] address, logic [63:0] value);
    logic [63:0] ignored;
    bit lost;

    if (address <= 8'd128)
      u_check.stage(address, value);
    port_access(0, 1, address, value, ignored, lost);
    if (lost)
      bench_error($sformatf("register write to %0d abandoned without a port reset", address));
    if (address == 8'd130 && !lost && u_check.ack_rise - u_check.request_rise < 256 * period_ns)
      bench_error($sformatf("invalidate acknowledged %0.1f ns after reg_req rose at %0t, before a 256-cycle tag clear can have run",
             u_check.ack_rise - u_check.request_rise, u_check.request_rise));
    if (address < 8'd128) begin
      texture[address] = value;
      texture_known[address] = 1;
    end
    if (address == 8'd128)
      frame_seed = value[31:0];
    if (address == 8'd129 && STATUS_CLEAR && value[0])
      error_expected = 0;
  endtask

  function automatic logic [63:0] expected_read(logic [7:0] address);
    if (address < 8'd128)
      return texture[address];
    if (address == 8'd128)
      return {32'd0, frame_seed};
    return 64'd0;
  endfunction

  task automatic check_read(logic [7:0] address, logic [63:0] value);
    int parked;

    if (address == 8'd129) begin
      parked = int'(value[15:8]);
      if (value[0] != error_expected)
        bench_error($sformatf("status: protocol error bit %b, expected %b", value[0], error_expected));
      if (parked > 128 || parked > u_check.mark_pending)
        bench_error($sformatf("status: %0d parked hits, while at most %0d hits waited for verdicts during the access",
               parked, u_check.mark_pending));
      if (parked_expected >= 0 && parked != parked_expected)
        bench_error($sformatf("status: %0d parked hits, expected %0d with the fills held back", parked,
               parked_expected));
      parked_expected = -1;
    end else if (address < 8'd128 && !texture_known[address]) begin
      return;
    end else if (value !== expected_read(address)) begin
      bench_error($sformatf("register %0d read %h, expected %h", address, value, expected_read(address)));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [63:0] value);
    bit lost;

    u_check.mark();
    port_access(0, 0, address, 64'd0, value, lost);
    if (lost)
      bench_error($sformatf("register read of %0d abandoned without a port reset", address));
    check_read(address, value);
  endtask

  task automatic read_check(logic [7:0] address);
    logic [63:0] value;
    read_register(address, value);
  endtask

  task automatic write_texture(int geom, logic [63:0] value);
    write_register(8'(geom), value);
  endtask

  task automatic write_seed();
    write_register(8'd128, {next_random(), next_random()});
  endtask

  // Both resets together at their minimum lengths, then a status read in
  // the first register-port cycle after cfg_rst_n rises
  task automatic bring_up();
    logic [63:0] value;
    bit lost;

    // From a random start the design's checks can see their reset condition false before the
    // reset has reached them, so they are held off until rst_n has been low for its minimum.
    $assertoff;
    fork
      begin
        rst_n <= 1'b0;
        repeat (32)
          @(posedge clk);
        $asserton;
        rst_n <= 1'b1;
      end
      begin
        cfg_rst_n <= 1'b0;
        repeat (4)
          @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
        u_check.mark();
        u_reg.access(0, 8'd129, 64'd0, value, lost);
        if (lost)
          bench_error($sformatf("status read after reset lost"));
        check_read(8'd129, value);
      end
    join
    frame_seed = '0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (32)
      @(posedge clk);
    rst_n <= 1'b1;
    frame_seed = '0;
    error_expected = 0;
  endtask

  // Textures
  task automatic standard_textures();
    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    write_texture(1, make_descriptor(23'h010000, 8, 7, 1, 1));
    write_texture(2, make_descriptor(23'h7FFFF8, 5, 4, 1, 0));
    write_texture(5, make_descriptor(23'h700000, 7, 5, 1, 1));
    write_texture(6, make_descriptor(23'h680000, 7, 5, 0, 1));
    write_texture(7, make_descriptor(23'h030000, 0, 1, 1, 1));
    write_texture(127, make_descriptor(23'h050000, 10, 10, 0, 1));
  endtask

  // Runs
  task automatic run_workload();
    longint first;
    int rate;
    int requests;

    bring_up();
    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    write_seed();
    u_l1.configure(100, 100, 8, 24, 0);

    // Warm every line of the texture
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 8; column++)
        feed((row + column) & 1, hit_near(0, 256 * (8 * column + 3) + 192, 256 * (4 * row + 1) + 192, 0, 0, 0));
    wait_idle(20000);
    check_credits();

    // Steady window
    requests = u_l1.requests;
    u_send0.starved = 0;
    u_send1.starved = 0;
    set_offer(100);
    first = u_check.cycle + 100;
    u_check.start_window(first, first + 5000);
    fork
      for (int i = 0; i < 5300; i++)
        feed(0, workload_hit(0));
      for (int i = 0; i < 5300; i++)
        feed(1, workload_hit(1));
    join
    wait_idle(2000);
    u_check.stop_window();
    if (u_l1.requests != requests)
      bench_error($sformatf("workload: %0d miss requests in the steady window on warm lines", u_l1.requests - requests));
    if (u_send0.starved + u_send1.starved > 0)
      $display("workload: lanes lacked a credit %0d and %0d times after the warm-up", u_send0.starved, u_send1.starved);
    rate = u_check.window_verdicts / 5;
    $display("FIGURE hits_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", u_check.measured_worst);
    if (rate < 1990)
      bench_error($sformatf("workload: %0d verdicts per 1,000 cycles, fewer than one hit per lane per cycle allows", rate));
    check_credits();
    read_check(8'd129);
  endtask

  task automatic run_random(int variant);
    bring_up();
    standard_textures();
    write_seed();
    geoms = '{0, 0, 1, 1, 1, 2, 5, 6, 7, 127};
    if (variant == 1) begin
      u_l1.configure(80, 90, 4, 120, 0);
      share_percent = 25;
      special_percent = 0;
      outside_percent = 5;
      set_offer(100);
      fork
        random_traffic(0, 2500);
        random_traffic(1, 2500);
      join
    end else begin
      u_l1.configure(40, 60, 1, 300, 0);
      share_percent = 40;
      special_percent = 4;
      outside_percent = 15;
      wide_percent = 25;
      for (int phase = 0; phase < 4; phase++) begin
        set_offer(25 + 25 * phase);
        fork
          random_traffic(0, 500);
          random_traffic(1, 500);
        join
      end
    end
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // Every hit on a line not seen before, both lanes at full rate from a cold cache
  task automatic run_cold();
    bring_up();
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    u_l1.configure(75, 100, 30, 200, 0);
    set_offer(100);
    fork
      for (int i = 0; i < 500; i++)
        feed(0, hit_near(4, 256 * (8 * ((2 * i) % 512) + 3) + 192, 256 * (4 * (100 + 2 * i / 512) + 1) + 192,
                         40, 40, 0));
      for (int i = 0; i < 500; i++)
        if (i % 8 == 7)
          feed(1, hit_near(4, 256 * (8 * ((2 * i) % 512) + 3) + 192, 256 * (4 * (100 + 2 * i / 512) + 1) + 192,
                           40, 40, 0));
        else
          feed(1, hit_near(4, 256 * (8 * ((2 * i + 1) % 512) + 3) + 192, 256 * (4 * (100 + 2 * i / 512) + 1) + 192,
                           40, 40, 0));
      begin
        repeat (300)
          @(posedge clk);
        repeat (6)
          read_check(8'd129);
      end
    join
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // Hits on chosen lines
  function automatic hit_t line_hit(int geom, int column, int row);
    return hit_near(geom, 256 * (8 * column + 3) + 192, 256 * (4 * row + 1) + 192, 30, 30, 0);
  endfunction

  // The four lines that meet at the top left corner of line (column, row)
  function automatic hit_t corner_hit(int geom, int column, int row);
    return hit_near(geom, 256 * 8 * column, 256 * 4 * row, 30, 30, 0);
  endfunction

  // A footprint across rows row - 1 and row of one column
  function automatic hit_t vertical_hit(int geom, int column, int row);
    return hit_near(geom, 256 * (8 * column + 3) + 192, 256 * 4 * row, 30, 30, 0);
  endfunction

  function automatic logic [22:0] line_of_hit(hit_t hit);
    footprint_t where;
    where = footprint(hit, texture[hit.geom_id]);
    return where.line[0];
  endfunction

  // Miss requests by line
  int requests_of [logic [22:0]];
  longint requested_in [logic [22:0]];

  logic [22:0] line_of_id [16];
  longint filled_in [logic [22:0]];
  bit track_verdicts = 0;
  longint port_cycle = 0;
  longint sent_in [int];
  longint verdict_in [int];

  // Cycles of hits, verdicts and fills on the pins, for the directed cases that time them
  always @(posedge clk) begin
    port_cycle++;
    if (track_verdicts) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (hit_valid[lane] === 1'b1)
          sent_in[int'(hit_data[320*lane +: 24])] = port_cycle;
        if (verdict_valid[lane] === 1'b1)
          verdict_in[int'(verdict_data[64*lane +: 24])] = port_cycle;
      end
      if (fill_valid === 1'b1 && fill_ready === 1'b1)
        filled_in[line_of_id[fill_id]] = port_cycle;
    end
  end

  always @(posedge clk) begin
    if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
      requests_of[miss_line] = requests_of.exists(miss_line) ? requests_of[miss_line] + 1 : 1;
      requested_in[miss_line] = u_check.cycle;
      line_of_id[miss_id] = miss_line;
    end
  end

  // Feeds a hit and returns once it is on the pins
  task automatic send(int lane, hit_t hit);
    feed(lane, hit);
    while (!u_check.pending.exists(int'(hit.ray_id)))
      @(posedge clk);
  endtask

  task automatic await_verdict(hit_t hit, int limit, string what);
    for (int cycle = 0; u_check.pending.exists(int'(hit.ray_id)); cycle++) begin
      if (cycle == limit) begin
        bench_error($sformatf("no verdict for %s (ray_id %h) within %0d cycles", what, hit.ray_id, limit));
        u_check.report_missing(8);
        $finish;
      end
      @(posedge clk);
    end
  endtask

  // Line A sits in way 0 with no entry, C's entry has taken way 0 as its victim and waits
  // with miss_ready low, and B's entry holds way 1. A hit on B and A misses B, finds A in a
  // reserved way and becomes the priority holder. B's fill then wakes it, it finds both
  // lines and is done without allocating, which must clear the holder. Later misses on
  // another set and on the holder's own set would otherwise wait behind a holder that has
  // left. Only the second is held back by a holder's record.
  task automatic holder_leaves(int column);
    hit_t on_a;
    hit_t on_b;
    hit_t on_c;
    hit_t holder;
    hit_t later;
    hit_t later_same;

    u_l1.configure(100, 100, 4, 10, 0);
    on_a = line_hit(3, column, 5);
    on_b = line_hit(3, column, 4);
    u_l1.hold(line_of_hit(on_a));
    u_l1.hold(line_of_hit(on_b));
    send(0, on_a);
    settle(30);
    send(1, on_b);
    settle(30);
    u_l1.let_go(line_of_hit(on_a));
    await_verdict(on_a, 400, "a hit on line A");

    u_l1.ready_percent = 0;
    repeat (4)
      @(posedge clk);
    on_c = line_hit(3, column, 6);
    send(0, on_c);
    settle(30);
    holder = vertical_hit(3, column, 5);
    send(1, holder);
    settle(30);
    u_l1.let_go(line_of_hit(on_b));
    await_verdict(holder, 400, "the priority holder");

    later = line_hit(3, column + 8, 4);
    later_same = line_hit(3, column, 7);
    send(0, later);
    send(1, later_same);
    settle(40);
    u_l1.ready_percent = 100;
    wait_idle(4000);
  endtask

  // Line B is held by one hit and C sits in way 1 with no entry. A hit on B and A is sent
  // at each offset from B's fill, so that in one of them it joins B's entry in the cycle in
  // which the first hit drops the last reference. The join must then fail and the hit must
  // retry, which puts its request for A one replay later. A hit on a fourth line follows,
  // and B must never be evicted under the joining hit, so B is requested once.
  task automatic join_at_release(int first_column, int offsets);
    hit_t on_b;
    hit_t on_c;
    hit_t joining;
    hit_t later;
    logic [22:0] line_a;
    logic [22:0] line_b;
    int column;
    int delay;
    int shortest;
    int longest;
    longint sent;

    u_l1.configure(100, 100, 4, 10, 0);
    shortest = 1000;
    longest = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      column = first_column + offset;
      on_b = line_hit(3, column, 4);
      on_c = line_hit(3, column, 6);
      joining = vertical_hit(3, column, 5);
      later = line_hit(3, column, 7);
      line_a = line_of_hit(line_hit(3, column, 5));
      line_b = line_of_hit(on_b);
      u_l1.hold(line_b);
      u_l1.hold(line_a);
      send(1, on_b);
      settle(30);
      send(0, on_c);
      await_verdict(on_c, 400, "a hit on line C");

      u_l1.let_go(line_b);
      repeat (offset)
        @(posedge clk);
      send(0, joining);
      repeat (6)
        @(posedge clk);
      send(1, later);
      repeat (60)
        @(posedge clk);
      sent = u_check.pending[int'(joining.ray_id)].cycle;
      u_l1.let_go(line_a);
      wait_idle(4000);

      if (requests_of[line_b] != 1)
        bench_error($sformatf("sets: line %h requested %0d times, so it was evicted under a hit that joined it (offset %0d)",
               line_b, requests_of[line_b], offset));
      delay = int'(requested_in[line_a] - sent);
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
    end
    $display("sets: line A requested %0d to %0d cycles after the joining hit", shortest, longest);
    if (longest < shortest + 12)
      bench_error($sformatf("sets: no join in the cycle of the last release retried (requests %0d to %0d cycles after the hit)",
             shortest, longest));
  endtask

  // Every entry of the miss table counts a join. Hits of lane 0 on lines of other sets,
  // held in the L1, take the entries below the one under test. Then a hit holds line B, C
  // sits in the other way, and a second hit joins B and makes an entry for A. The first hit
  // leaves, and a hit on a fourth line of the set must not evict B while the joining hit
  // still holds it, so B is requested once. Line A and the fourth line need two more
  // entries, so B takes entries 0 to 13 in turn.
  task automatic join_each_entry(int first_column);
    hit_t holding [$];
    hit_t on_b;
    hit_t on_c;
    hit_t joining;
    hit_t later;
    logic [22:0] line_a;
    logic [22:0] line_b;
    int column;

    u_l1.configure(100, 100, 4, 10, 0);
    for (int taken = 0; taken < 14; taken++) begin
      column = first_column + taken;
      for (int k = 0; k < taken; k++) begin
        holding.push_back(line_hit(3, first_column + 16 + k, taken));
        u_l1.hold(line_of_hit(holding[$]));
        send(0, holding[$]);
      end
      settle(30);

      on_b = line_hit(3, column, 4);
      on_c = line_hit(3, column, 6);
      joining = vertical_hit(3, column, 5);
      later = line_hit(3, column, 7);
      line_a = line_of_hit(line_hit(3, column, 5));
      line_b = line_of_hit(on_b);
      u_l1.hold(line_b);
      u_l1.hold(line_a);
      send(1, on_b);
      settle(30);
      send(0, on_c);
      await_verdict(on_c, 400, "a hit on line C");
      send(0, joining);
      settle(30);
      u_l1.let_go(line_b);
      await_verdict(on_b, 400, "the first hit on line B");
      send(1, later);
      settle(60);

      u_l1.let_go(line_a);
      foreach (holding[k])
        u_l1.let_go(line_of_hit(holding[k]));
      holding.delete();
      wait_idle(4000);
      if (requests_of[line_b] != 1)
        bench_error($sformatf("sets: line %h requested %0d times, so it was evicted under a hit that joined it with %0d entries taken below",
               line_b, requests_of[line_b], taken));
    end
  endtask

  // A two-line hit of the other lane holds both ways of a set and is replayed once both
  // fills land. A hit on a third line of the set is sent a number of cycles after the fills
  // are let go. Gives how long after it was sent its line was requested, which is longer
  // when it failed first and had to wait for the release.
  task automatic third_line(int lane, int column, int row, int offset, output int delay);
    hit_t pair;
    hit_t third;
    logic [22:0] upper;
    logic [22:0] lower;
    longint sent;

    pair = vertical_hit(3, column, row + 1);
    third = line_hit(3, column, row + 2);
    upper = line_of_hit(line_hit(3, column, row));
    lower = line_of_hit(line_hit(3, column, row + 1));
    u_l1.hold(upper);
    u_l1.hold(lower);
    send(1 - lane, pair);
    settle(40);
    u_l1.let_go(upper);
    u_l1.let_go(lower);
    repeat (offset)
      @(posedge clk);
    send(lane, third);
    sent = u_check.pending[int'(third.ray_id)].cycle;
    await_verdict(third, 1000, "a hit on a third line of a full set");
    wait_idle(4000);
    delay = int'(requested_in[line_of_hit(third)] - sent);
  endtask

  // The third hit is sent at each offset from the fills, so that in one of them it fails,
  // becomes the holder, and meets the release that should wake it on its way into the slot
  // table. It must still be woken, in every place of its lane's park queue. The last offsets
  // at which it fails are repeated while one more hit of the lane parks before each case.
  // That hit parks once and the third hit twice, so three parks a case step the third hit
  // through all 16 places.
  task automatic wake_at_write(int lane, int first_column);
    hit_t extra;
    int delays [32];
    int delay;
    int shortest;
    int longest;
    int last;
    int repeated;

    u_l1.configure(100, 100, 4, 10, 0);
    shortest = 1000;
    longest = 0;
    for (int offset = 0; offset < 32; offset++) begin
      third_line(lane, first_column + offset, 4, offset, delays[offset]);
      if (delays[offset] < shortest)
        shortest = delays[offset];
      if (delays[offset] > longest)
        longest = delays[offset];
    end
    last = -1;
    for (int offset = 0; offset < 32; offset++)
      if (delays[offset] > shortest + 8)
        last = offset;
    $display("sets: on lane %0d the third hit failed up to offset %0d, its line requested %0d to %0d cycles after it",
             lane, last, shortest, longest);
    if (last < 2) begin
      bench_error($sformatf("sets: the third hit on lane %0d failed at fewer than three offsets, so no case met its wake", lane));
      return;
    end

    repeated = 0;
    for (int offset = last - 2; offset <= last; offset++) begin
      for (int place = 0; place < 16; place++) begin
        extra = line_hit(3, first_column + (repeated + 16) % 32, 14 + repeated / 32);
        send(lane, extra);
        await_verdict(extra, 400, "a hit that parks once");
        third_line(lane, first_column + repeated % 32, 8 + 3 * (repeated / 32), offset, delay);
        repeated++;
      end
    end
  endtask

  // With every fill held, 16 hits on new lines of 16 sets must each have their line requested,
  // and a 17th must wait for an entry. An entry lost to a wrong reference count leaves 15.
  task automatic entry_census(int row);
    hit_t census [$];
    int requested;

    u_l1.configure(100, 100, 4, 10, 0);
    for (int k = 0; k < 17; k++) begin
      census.push_back(line_hit(3, 96 + k, row));
      u_l1.hold(line_of_hit(census[k]));
    end
    for (int k = 0; k < 16; k++)
      feed(k % 2, census[k]);
    requested = 0;
    for (int cycle = 0; cycle < 400 && requested < 16; cycle++) begin
      @(posedge clk);
      requested = 0;
      for (int k = 0; k < 16; k++)
        requested += requests_of.exists(line_of_hit(census[k]));
    end
    if (requested < 16)
      bench_error($sformatf("sets: %0d of 16 new lines requested with every fill held and the table empty before, so the miss table has lost an entry",
             requested));
    send(0, census[16]);
    settle(60);
    if (requests_of.exists(line_of_hit(census[16])))
      bench_error("sets: a 17th line was requested while 16 requests were outstanding");
    foreach (census[k])
      u_l1.let_go(line_of_hit(census[k]));
    wait_idle(4000);
  endtask

  // Lines A and B of one set are used in turn by one hit at a time on lane 0, so that no
  // parked hit holds either of them when the other misses. On the 2048-wide texture a hit at
  // x = 8s + 1 with FX = FY = 10 reads only line (0, s) at y = 0 and only line (1, s) at y = 4,
  // both in set s. With the set empty at the start, both lines must stay once filled.
  task automatic two_lines_in_turn();
    hit_t hit;
    footprint_t where;
    logic [22:0] line;
    int requested;
    int requests;

    // An invalidate empties the sets first
    write_texture(0, make_descriptor(23'h010000, 11, 12, 1, 1));
    write_register(8'd130, 64'd0);
    u_l1.configure(100, 100, 4, 20, 0);
    for (int set = 0; set < 4; set++) begin
      for (int k = 0; k < 24; k++) begin
        hit = hit_near(0, 256 * (8 * set + 1) + 138, 256 * 4 * (k % 2) + 138, 0, 0, 0);
        where = footprint(hit, texture[0]);
        line = 23'h010000 + 23'(256 * (k % 2) + set);
        if (where.line != {4{line}})
          $fatal(1, "bench: a hit meant for line %h reads lines %h", line, where.line);
        send(0, hit);
        await_verdict(hit, 400, "a hit on one of two lines of a set");
      end
    end

    requests = 0;
    for (int set = 0; set < 4; set++) begin
      for (int row = 0; row < 2; row++) begin
        line = 23'h010000 + 23'(256 * row + set);
        requested = requests_of.exists(line) ? requests_of[line] : 0;
        requests += requested;
        if (requested != 1)
          bench_error($sformatf("sets: line %h requested %0d times by 12 hits that took turns with another line of set %0d on an empty cache, so the set did not keep both",
                 line, requested, set));
      end
    end
    $display("sets: 96 hits on two lines of each of sets 0 to 3 in turn made %0d requests for 8 lines", requests);
  endtask

  function automatic int request_count(logic [22:0] line);
    return requests_of.exists(line) ? requests_of[line] : 0;
  endfunction

  // As above, but on full sets spread over the set range, set i read in bank i (x = 8s + 1 +
  // 4 (i & 1), y = 4r + 2 (i >> 1), FX = FY = 10). Lines X and Y (rows 2 and 3) fill each set
  // from empty as X, Y, X, Y, so the first two hits miss and the next two hit. Then lines A
  // and B (rows 0 and 1) take 24 turns. Once both are filled they must stay, whichever ways X
  // and Y held, so each of the four lines is requested once.
  task automatic full_set_in_turn();
    logic [7:0] sets [4] = '{8'h00, 8'h7F, 8'h80, 8'hFF};
    logic [22:0] line;
    int counted [4][4];
    int requested;
    int filling;
    int requests;

    write_texture(0, make_descriptor(23'h010000, 11, 12, 1, 1));
    write_register(8'd130, 64'd0);
    u_l1.configure(100, 100, 4, 20, 0);
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 4; row++)
        counted[bank][row] = request_count(23'h010000 + 23'(256 * row + sets[bank]));

    // Sets 00 and 80, and 7f and ff, differ only in the top bit. Sets 00 and 7f stop after
    // their first A while 80 and ff fill up to their first B. A fill whose state also lands
    // in the other set of the pair then evicts A of 00 or 7f, and a lookup that reads the
    // other set's state evicts A of 80 or ff.
    for (int step = 0; step < 5; step++)
      for (int bank = 0; bank < 2; bank++)
        full_set_hit(sets[bank], bank, step);
    for (int step = 0; step < 6; step++)
      for (int bank = 2; bank < 4; bank++)
        full_set_hit(sets[bank], bank, step);
    for (int bank = 0; bank < 2; bank++)
      full_set_hit(sets[bank], bank, 5);

    // The rest in rotation
    for (int step = 6; step < 28; step++)
      for (int bank = 0; bank < 4; bank++)
        full_set_hit(sets[bank], bank, step);

    filling = 0;
    requests = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 4; row++) begin
        line = 23'h010000 + 23'(256 * row + sets[bank]);
        requested = request_count(line) - counted[bank][row];
        if (row >= 2) begin
          filling += requested;
          if (requested != 1)
            bench_error($sformatf("sets: line %h requested %0d times by 2 hits that took turns with another line of empty set %h in bank %0d, expected once",
                   line, requested, sets[bank], bank));
        end else begin
          requests += requested;
          if (requested != 1)
            bench_error($sformatf("sets: line %h requested %0d times by 12 hits that took turns with another line of set %h in bank %0d, which lines %h and %h had filled, so the set did not keep both",
                   line, requested, sets[bank], bank, 23'h010200 + 23'(sets[bank]), 23'h010300 + 23'(sets[bank])));
        end
      end
    end
    $display("sets: 96 hits on two lines of each of full sets 00, 7f, 80 and ff, read in banks 0, 1, 2 and 3, in turn made %0d requests for 8 lines, and the 16 hits that filled the sets %0d",
             requests, filling);
  endtask

  // Step s of the full-set pattern on a set, read in the given bank
  function automatic hit_t turn_hit(logic [7:0] set, int bank, int step);
    hit_t hit;
    footprint_t where;
    logic [22:0] line;
    int row;

    row = step < 4 ? 2 + step % 2 : step % 2;
    line = 23'h010000 + 23'(256 * row + set);
    hit = hit_near(0, 256 * (8 * set + 1 + 4 * (bank & 1)) + 138, 256 * (4 * row + 2 * (bank >> 1)) + 138,
                   0, 0, 0);
    where = footprint(hit, texture[0]);
    if (where.line != {4{line}})
      $fatal(1, "bench: a hit meant for line %h reads lines %h", line, where.line);
    if (where.bank_mask != 4'(1 << bank) || where.bank != {4{2'(bank)}})
      $fatal(1, "bench: a hit meant for bank %0d reads banks %b", bank, where.bank_mask);
    return hit;
  endfunction

  // One hit of full_set_in_turn, after the previous verdict
  task automatic full_set_hit(logic [7:0] set, int bank, int step);
    hit_t hit;

    hit = turn_hit(set, bank, step);
    send(0, hit);
    await_verdict(hit, 400, "a hit on one of two lines of a full set");
  endtask

  // The steps of full_set_in_turn on all 256 sets, set s read in bank s % 4. Each step sends
  // one hit on every set back to back and then waits until the block is idle. The hits of a
  // step are on different sets, and the wait makes sure that a set's last line is filled
  // before its next hit is looked up, because a pending fill would leave only the other way
  // to replace.
  task automatic every_set_in_turn();
    logic [22:0] line;
    int counted [256][4];
    int requested;
    int filling;
    int requests;
    int failures;

    write_texture(0, make_descriptor(23'h010000, 11, 12, 1, 1));
    write_register(8'd130, 64'd0);
    u_l1.configure(100, 100, 4, 20, 0);
    for (int set = 0; set < 256; set++)
      for (int row = 0; row < 4; row++)
        counted[set][row] = request_count(23'h010000 + 23'(256 * row + set));

    for (int step = 0; step < 28; step++) begin
      for (int set = 0; set < 256; set++)
        feed(0, turn_hit(8'(set), set % 4, step));
      wait_idle(20000);
    end

    // Only the first 16 failing lines are named, then their total
    filling = 0;
    requests = 0;
    failures = 0;
    for (int set = 0; set < 256; set++) begin
      for (int row = 0; row < 4; row++) begin
        line = 23'h010000 + 23'(256 * row + set);
        requested = request_count(line) - counted[set][row];
        if (row >= 2)
          filling += requested;
        else
          requests += requested;
        if (requested != 1) begin
          failures++;
          if (failures <= 16 && row >= 2)
            bench_error($sformatf("sets: line %h requested %0d times by 2 hits that took turns with another line of empty set %h in bank %0d, expected once",
                   line, requested, 8'(set), set % 4));
          else if (failures <= 16)
            bench_error($sformatf("sets: line %h requested %0d times by 12 hits that took turns with another line of set %h in bank %0d, which lines %h and %h had filled, so the set did not keep both",
                   line, requested, 8'(set), set % 4, 23'h010200 + 23'(set), 23'h010300 + 23'(set)));
        end
      end
    end
    if (failures > 16)
      bench_error($sformatf("sets: %0d more lines of the 1024 used in turn on every set were not requested once",
             failures - 16));
    $display("sets: 6144 hits on two lines of each of the 256 full sets, set s read in bank s %% 4, in turn made %0d requests for 512 lines, and the 1024 hits that filled the sets %0d",
             requests, filling);
  endtask

  // Set s read in bank s % 4. X (row 2) fills every set's first way, then one hit at a time
  // Y (row 3) fills the second way of sets 0 to 255 in order, and A (row 0) misses on them in
  // the same order. Between Y's fill of set s and A's lookup there are exactly 255 fills of
  // other sets, (255 - s) of Y and s of A. A set whose flop toggles on every fill of another
  // set then names X's way as filled last, whatever s is, so A evicts Y and the last hits on Y
  // request it again.
  task automatic foreign_fills_between();
    logic [22:0] line;
    int counted [256][3];
    int requested;
    int requests;
    int failures;

    write_texture(0, make_descriptor(23'h010000, 11, 12, 1, 1));
    write_register(8'd130, 64'd0);
    u_l1.configure(100, 100, 4, 20, 0);
    for (int set = 0; set < 256; set++)
      for (int row = 0; row < 3; row++)
        counted[set][row] = request_count(23'h010000 + 23'(256 * (row == 0 ? 0 : row + 1) + set));

    for (int set = 0; set < 256; set++)
      feed(0, turn_hit(8'(set), set % 4, 0));
    wait_idle(20000);
    for (int set = 0; set < 256; set++)
      foreign_fill_hit(8'(set), 1);
    for (int set = 0; set < 256; set++)
      foreign_fill_hit(8'(set), 4);
    for (int set = 0; set < 256; set++)
      feed(0, turn_hit(8'(set), set % 4, 1));
    wait_idle(20000);

    // Only the first 16 failing lines are named, then their total
    requests = 0;
    failures = 0;
    for (int set = 0; set < 256; set++) begin
      for (int row = 0; row < 3; row++) begin
        line = 23'h010000 + 23'(256 * (row == 0 ? 0 : row + 1) + set);
        requested = request_count(line) - counted[set][row];
        requests += requested;
        if (requested != 1) begin
          failures++;
          if (failures <= 16)
            bench_error($sformatf("sets: line %h of set %h in bank %0d requested %0d times, expected once, with 255 fills of other sets between the set's second fill (line %h) and its next miss",
                   line, 8'(set), set % 4, requested, 23'h010300 + 23'(set)));
        end
      end
    end
    if (failures > 16)
      bench_error($sformatf("sets: %0d more lines of the 768 used with 255 fills of other sets between were not requested once",
             failures - 16));
    $display("sets: 1024 hits on three lines of each of the 256 sets, 255 fills of other sets between a set's second fill and its third line, made %0d requests for 768 lines",
             requests);
  endtask

  // One hit of foreign_fills_between, after the previous verdict and with no fill outstanding
  task automatic foreign_fill_hit(logic [7:0] set, int step);
    full_set_hit(set, set % 4, step);
    for (int cycle = 0; u_l1.outstanding > 0; cycle++) begin
      if (cycle == 400) begin
        bench_error($sformatf("sets: %0d fills outstanding 400 cycles after the verdict of a hit on set %h",
               u_l1.outstanding, set));
        $finish;
      end
      @(posedge clk);
    end
  endtask

  // Width 2048: lines four rows apart share a set
  task automatic run_sets();
    longint first;

    bring_up();
    write_texture(3, make_descriptor(23'h020000, 11, 6, 0, 0));
    write_seed();
    u_l1.configure(90, 100, 20, 100, 0);
    set_offer(100);

    // Vertical neighbours
    fork
      for (int i = 0; i < 300; i++)
        feed(0, hit_near(3, 256 * (8 * below(4) + 3) + 192, 256 * (4 * below(15) + 4), 30, 60, 0));
      for (int i = 0; i < 300; i++)
        feed(1, hit_near(3, 256 * (8 * below(4) + 3) + 192, 256 * (4 * below(15) + 4), 30, 60, 0));
    join
    wait_idle(40000);

    // Three and more lines of one set
    fork
      for (int i = 0; i < 400; i++)
        feed(0, hit_near(3, 256 * (8 * (i % 3) + 3) + 192, 256 * (4 * below(16) + 1) + 192, 30, 30, 0));
      for (int i = 0; i < 400; i++)
        feed(1, hit_near(3, 256 * (8 * (i % 3) + 3) + 192, 256 * (4 * below(16) + 1) + 192, 30, 30, 0));
    join
    wait_idle(40000);

    // Both lanes in bank 0 on lines of different sets, so that they meet in every cycle
    for (int column = 0; column < 32; column++)
      feed(column / 16, hit_near(3, 256 * (8 * column + 1) + 192, 256 * 40 + 192, 0, 0, 0));
    wait_idle(20000);
    first = u_check.cycle + 200;
    u_check.start_window(first, first + 2000, 0);
    fork
      for (int i = 0; i < 2400; i++)
        feed(0, hit_near(3, 256 * (8 * below(16) + 1) + 192, 256 * 40 + 192, 30, 30, 0));
      for (int i = 0; i < 2400; i++)
        feed(1, hit_near(3, 256 * (8 * (16 + below(16)) + 1) + 192, 256 * 40 + 192, 30, 30, 0));
    join
    wait_idle(20000);
    u_check.stop_window();
    $display("sets: %0d and %0d verdicts in 2000 cycles with the lanes meeting in one bank",
             u_check.lane_window_verdicts[0], u_check.lane_window_verdicts[1]);
    for (int lane = 0; lane < 2; lane++)
      if (u_check.lane_window_verdicts[lane] < 800)
        bench_error($sformatf("sets: lane %0d had %0d verdicts in 2000 cycles of bank conflicts, fewer than a turn on every other conflict gives",
               lane, u_check.lane_window_verdicts[lane]));

    // Counterexamples of the pipeline model
    holder_leaves(200);
    join_at_release(64, 32);

    // All 16 entries free before the joins in every entry, and again at the end
    entry_census(0);
    join_each_entry(160);
    wake_at_write(0, 120);
    wake_at_write(1, 216);
    entry_census(1);

    // Two lines of a set in turn
    two_lines_in_turn();
    full_set_in_turn();
    every_set_in_turn();
    foreign_fills_between();
    check_credits();
    read_check(8'd129);
  endtask

  task automatic random_register_access();
    int geom;
    int choice;
    logic [7:0] address;

    choice = below(11);
    case (choice)
      0, 1: begin
        geom = below(3);
        write_texture(geom, make_descriptor(23'(next_random()) & 23'h3FFFFF, 5 + below(5), 4 + below(5),
                                            chance(50), chance(50)));
      end
      2: write_seed();
      3: read_check(8'(below(3)));
      4: read_check(8'd128);
      5: read_check(8'd129);
      6: write_register(8'd130, 64'(next_random()));
      7: begin
        address = 8'(130 + below(126));
        read_check(address);
      end
      8: begin
        address = 8'(131 + below(125));
        write_register(address, {next_random(), next_random()});
        read_check(address);
      end
      9: begin
        write_register(8'd129, {next_random(), next_random()});
        read_check(8'd129);
      end
      default: write_texture(100, make_descriptor(23'(next_random()), below(16), below(16), chance(50),
                                                  chance(50)));
    endcase
  endtask

  // Clock edges and error events at the pins, for the cases that time an event against an access
  realtime clk_rise = 0.0;
  realtime clk_step = 0.69;
  realtime uncredited_at = -1.0;
  realtime fill_taken_at = -1.0;

  always @(posedge clk) begin
    if (clk_rise > 0.0)
      clk_step = $realtime - clk_rise;
    clk_rise = $realtime;
    if ((hit_valid[0] === 1'b1 && hit_uncredited[0] === 1'b1) || (hit_valid[1] === 1'b1 && hit_uncredited[1] === 1'b1))
      uncredited_at = $realtime;
    if (fill_valid === 1'b1 && fill_ready === 1'b1)
      fill_taken_at = $realtime;
  end

  // Moves cfg_clk so that its falling edge after next lies a quarter clk period after a rising
  // clk edge, so that accesses started there meet clk alike. Returns at that edge.
  task automatic align_cfg_clk();
    realtime shift;

    @(negedge cfg_clk);
    shift = clk_step / 4.0 - ($realtime - clk_rise) - cfg_period_ns;
    while (shift < 0.0)
      shift += clk_step;
    while (shift >= clk_step)
      shift -= clk_step;
    cfg_shift_ns = shift;
    @(negedge cfg_clk);
  endtask

  // A fill that answers nothing sets the protocol error bit
  task automatic bogus_fill();
    u_l1.send_bogus_fill();
    while (u_l1.bogus_pending)
      @(posedge clk);
    repeat (8)
      @(posedge clk);
    error_expected = 1;
  endtask

  function automatic logic [63:0] status_rest(logic [63:0] value);
    return value & ~64'h0000_0000_0000_FF01;
  endfunction

  // Bit 0 of a status write alone decides. The register's other bits read as before.
  task automatic status_writes();
    logic [63:0] old_status;
    logic [63:0] value;
    logic [63:0] written;

    // Writes of 1 in bit 0 to other registers leave the bit set
    bogus_fill();
    write_texture(100, make_descriptor(23'h060001, 6, 6, 1, 1));
    write_register(8'd128, {next_random(), next_random()} | 64'd1);
    write_register(8'(131 + below(125)), {next_random(), next_random()} | 64'd1);
    read_register(8'd129, old_status);
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: written = {next_random(), next_random()} & ~64'd1;
        1: written = ~64'd1;
        2: written = {next_random(), next_random()} | 64'd1;
        3: written = ~64'd0;
        4: begin
          bogus_fill();
          written = 64'd1;
        end
        default: written = 64'd0;
      endcase
      write_register(8'd129, written);
      read_register(8'd129, value);
      if (status_rest(value) !== status_rest(old_status))
        bench_error($sformatf("status: read %h after a write of %h, where bits other than 0 and 15:8 read %h before",
               value, written, old_status));
    end
    if (STATUS_CLEAR)
      $display("registers: status writes of all ones and of bit 0 alone clear the protocol error bit, and those with bit 0 clear leave it");
    else
      $display("registers: status writes leave the protocol error bit, as the port ignores them");
  endtask

  // Lane 0 parks hits on a line whose fill is held until its replay slots are taken and its
  // sender holds no credit. Every hit that lane 0 sends from then on is sent without one.
  task automatic stall_lane0(int column, int row);
    int stalled;
    int waited;

    u_l1.hold(line_of_hit(line_hit(3, column, row)));
    stalled = 0;
    waited = 0;
    while (stalled < 50) begin
      if (u_send0.depth() < 2)
        u_send0.push(line_hit(3, column, row));
      @(posedge clk);
      waited++;
      stalled = u_send0.credits == 0 && u_send0.depth() > 0 ? stalled + 1 : 0;
      if (waited > 4000) begin
        bench_error("registers: lane 0 never ran out of credits behind a held fill");
        return;
      end
    end
  endtask

  // A clearing write while lane 0's hits wait for a held fill and lane 1 runs hits on cached
  // lines. A drain would wait for the parked hits, so the write must be acknowledged while they
  // wait, lane 1's hits sent after reg_req rose must have verdicts before reg_ack rises, and
  // the parked count must read the same before and after.
  task automatic status_write_in_traffic(int column, int row);
    logic [63:0] old_status;
    logic [63:0] new_status;
    longint requested;
    longint acknowledged;
    int waiting;
    int through;

    bogus_fill();
    read_register(8'd129, old_status);
    sent_in.delete();
    verdict_in.delete();
    track_verdicts = 1;
    traffic_on = 1;
    fork
      begin
        write_register(8'd129, {next_random(), next_random()} | 64'd1);
        traffic_on = 0;
      end
      begin
        wait (reg_req === 1'b1);
        requested = port_cycle;
        wait (reg_ack === 1'b1);
        acknowledged = port_cycle;
        waiting = u_check.pending_count();
      end
      while (traffic_on)
        feed(1, line_hit(3, column + below(4), row));
    join
    repeat (40)
      @(posedge clk);
    track_verdicts = 0;
    through = 0;
    foreach (sent_in[ray])
      if (sent_in[ray] > requested && verdict_in.exists(ray) && verdict_in[ray] < acknowledged)
        through++;
    read_register(8'd129, new_status);
    $display("registers: clearing write acknowledged %0d cycles after reg_req rose with %0d hits waiting, %0d lane 1 hits sent after reg_req rose had verdicts before reg_ack, parked count %0d before and %0d after",
             acknowledged - requested, waiting, through, old_status[15:8], new_status[15:8]);
    if (old_status[15:8] == 8'd0)
      bench_error("registers: no parked hit behind the held fill, so the case tests no drain");
    if (through == 0)
      bench_error("registers: no hit sent during a write to the status register had its verdict before reg_ack rose");
    if (new_status[15:8] != old_status[15:8])
      bench_error($sformatf("status: parked count %0d after a write to the status register, %0d before, with every fill held",
             new_status[15:8], old_status[15:8]));
  endtask

  // One clearing write per point, with one error event at the pins swept over every clk cycle
  // from two cfg_clk cycles before reg_req rises to past the rise of reg_ack. An event before
  // the write's apply cycle is cleared and one in or after it leaves the bit set, so the
  // outcomes must form one step inside the access. The base port ignores the write.
  task automatic clear_sweep(bit by_fill, int column, int row);
    logic [63:0] value;
    bit lost;
    bit outcome [$];
    bit ahead [$];
    bit behind [$];
    string seen;
    string what;
    realtime start;
    realtime happened;
    int points;
    int cleared;
    int steps;

    what = by_fill ? "fill with no outstanding request" : "hit without a credit";
    align_cfg_clk();
    start = $realtime;
    repeat (2)
      @(negedge cfg_clk);
    port_access(1, 1, 8'd129, 64'd1, value, lost);
    points = int'((u_check.ack_rise - start) / clk_step) + 4;

    for (int point = 0; point < points; point++) begin
      align_cfg_clk();
      start = $realtime;
      fork
        begin
          repeat (2)
            @(negedge cfg_clk);
          port_access(1, 1, 8'd129, {next_random(), next_random()} | 64'd1, value, lost);
        end
        begin
          repeat (point)
            @(negedge clk);
          if (by_fill) begin
            u_l1.send_bogus_fill();
          end else begin
            u_send0.push(line_hit(3, column, row));
            u_send0.send_without_credit();
          end
        end
      join
      for (int cycle = 0; (by_fill ? fill_taken_at : uncredited_at) < start; cycle++) begin
        if (cycle == 100) begin
          bench_error($sformatf("registers: the %s of sweep point %0d never reached the pins", what, point));
          return;
        end
        @(posedge clk);
      end
      happened = by_fill ? fill_taken_at : uncredited_at;
      ahead.push_back(happened <= u_check.request_rise);
      behind.push_back(happened - clk_step >= u_check.ack_rise);
      port_access(0, 0, 8'd129, 64'd0, value, lost);
      outcome.push_back(value[0]);
    end
    error_expected = outcome[$];

    seen = "";
    cleared = 0;
    steps = 0;
    foreach (outcome[k]) begin
      if (k > 0 && ahead[k - 1] && !ahead[k])
        seen = {seen, "["};
      seen = {seen, outcome[k] ? "1" : "0"};
      if (k + 1 < outcome.size() && !behind[k] && behind[k + 1])
        seen = {seen, "]"};
      cleared += !outcome[k];
      if (k > 0 && outcome[k] != outcome[k - 1])
        steps++;
    end
    $display("registers: a %s in each of %0d cycles around a clearing write, bit 0 read after it (0 cleared, 1 set, [ ] from reg_req rising to reg_ack rising): %s",
             what, points, seen);
    if (!STATUS_CLEAR) begin
      if (cleared > 0)
        bench_error($sformatf("status: a write to the status register cleared the error bit, which this port ignores (%s)", seen));
      return;
    end
    foreach (outcome[k]) begin
      if (ahead[k] && outcome[k])
        bench_error($sformatf("status: a %s before reg_req rose survived the clearing write (point %0d: %s)", what, k, seen));
      if (behind[k] && !outcome[k])
        bench_error($sformatf("status: a %s after reg_ack rose was cleared (point %0d: %s)", what, k, seen));
    end
    if (steps != 1 || outcome[0])
      bench_error($sformatf("status: a %s against a clearing write gives %s, not one step from cleared to set", what, seen));
  endtask

  // Status writes with lane 0 out of credits behind a held fill
  task automatic status_under_stall();
    for (int column = 4; column < 8; column++) begin
      send(1, line_hit(3, column, 8));
      settle(40);
    end
    stall_lane0(0, 0);
    status_write_in_traffic(4, 8);
    clear_sweep(0, 0, 0);
    clear_sweep(1, 0, 0);
    u_l1.let_go(line_of_hit(line_hit(3, 0, 0)));
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // Lane 1 spends its four credits on hits that wait behind the drain of a descriptor write,
  // which waits in turn for a lane 0 hit on a held fill. Once the fill goes, a fifth hit is put
  // on lane 1's pins in the cycle of the first credit pulse. The lane holds no credit in that
  // cycle, so the hit must be dropped, with no verdict and no credit, and set the error bit.
  task automatic hit_in_pulse_cycle();
    hit_t parked;
    hit_t queued [$];
    hit_t extra;
    string outcome;
    bit held;

    // rst_n clears the error bit on both register ports
    core_reset();
    read_check(8'd129);
    write_texture(12, make_descriptor(23'h100000, 12, 12, 1, 1));
    u_l1.configure(100, 100, 4, 10, 0);
    parked = line_hit(12, 40, 300);
    u_l1.hold(line_of_hit(parked));
    send(0, parked);
    repeat (40)
      @(posedge clk);

    sent_in.delete();
    verdict_in.delete();
    track_verdicts = 1;
    held = 0;
    fork
      write_texture(5, make_descriptor(23'h700000, 7, 5, 1, 1));
      begin
        wait (reg_req === 1'b1);
        repeat (60)
          @(posedge clk);
        for (int k = 0; k < 4; k++) begin
          queued.push_back(line_hit(12, 41 + k, 300));
          u_send1.push(queued[k]);
        end
        settle(20);
        held = u_send1.credits == 0 && reg_ack !== 1'b1;
        foreach (queued[k])
          held &= u_check.pending.exists(int'(queued[k].ray_id));
        extra = line_hit(12, 45, 300);
        u_send1.push(extra);
        u_send1.send_on_pulse();
        u_l1.let_go(line_of_hit(parked));
      end
    join
    wait_idle(4000);
    track_verdicts = 0;

    if (!held || !u_send1.pulse_sent) begin
      bench_error($sformatf("registers: lane 1's hits were not held behind the drain with no credit left (%0d credits), or no hit met a credit pulse",
             u_send1.credits));
      return;
    end
    outcome = "it had no verdict";
    if (verdict_in.exists(int'(extra.ray_id)))
      outcome = $sformatf("it had a verdict in cycle %0d", verdict_in[int'(extra.ray_id)]);
    $display("registers: lane 1 put a hit on the pins in cycle %0d with the first credit pulse after a drain while holding no credit: %s, and lane 1 holds %0d credits",
             sent_in[int'(extra.ray_id)], outcome, u_send1.credits);
    error_expected = 1;
    check_credits();
    read_check(8'd129);
  endtask

  task automatic run_registers();
    logic [63:0] value;

    bring_up();
    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    write_texture(1, make_descriptor(23'h010000, 8, 7, 1, 1));
    write_texture(2, make_descriptor(23'h7FFFF8, 5, 4, 1, 0));
    write_texture(100, make_descriptor(23'h060000, 6, 6, 1, 1));
    write_seed();
    u_l1.configure(85, 90, 4, 60, 0);
    geoms = '{0, 0, 1, 2};
    share_percent = 20;
    set_offer(80);

    // Accesses during traffic
    traffic_on = 1;
    fork
      random_traffic(0, 1500);
      random_traffic(1, 1500);
      while (traffic_on) begin
        repeat (below(40))
          @(negedge cfg_clk);
        random_register_access();
      end
      begin
        while (u_send0.sent < 1400 || u_send1.sent < 1400)
          @(posedge clk);
        traffic_on = 0;
      end
    join
    wait_idle(40000);
    check_credits();

    // New memory image behind an invalidate, lanes idle from request to acknowledge
    u_l1.generation = 1;
    u_check.stage_generation(1);
    write_register(8'd130, 64'd0);
    fork
      random_traffic(0, 300);
      random_traffic(1, 300);
    join
    wait_idle(40000);

    // A hit without a credit while the lanes are held for an invalidate
    fork
      write_register(8'd130, 64'd0);
      begin
        wait (reg_req === 1'b1);
        repeat (40)
          @(posedge clk);
        set_offer(100);
        for (int i = 0; i < 5; i++)
          u_send0.push(random_hit(0));

        // Hits go on until the core has seen the request, and it must hold them before the
        // access can be acknowledged
        while (u_send0.credits != 0 || u_send0.depth() == 0) begin
          if (reg_ack === 1'b1) begin
            bench_error($sformatf("lane 0 kept its credits until the invalidate was acknowledged, so its hits were never held"));
            break;
          end
          if (u_send0.depth() == 0)
            u_send0.push(random_hit(0));
          @(posedge clk);
        end
        u_send0.send_without_credit();
        @(posedge clk);
        @(posedge clk);
      end
    join
    wait_idle(40000);
    error_expected = 1;
    read_check(8'd129);
    check_credits();

    // rst_n clears the error bit and the seed, descriptors stay
    core_reset();
    read_check(8'd129);
    read_check(8'd128);
    read_check(8'd0);
    read_check(8'd1);
    read_check(8'd100);

    // A fill that answers nothing
    u_l1.send_bogus_fill();
    repeat (40)
      @(posedge clk);
    error_expected = 1;
    read_check(8'd129);
    fork
      random_traffic(0, 200);
      random_traffic(1, 200);
    join
    wait_idle(40000);
    check_credits();

    // Writes to the status register
    status_writes();
    write_texture(3, make_descriptor(23'h040000, 6, 6, 0, 0));
    u_l1.configure(100, 100, 4, 10, 0);
    status_under_stall();

    // A hit without a credit in the cycle of a credit pulse
    hit_in_pulse_cycle();
  endtask

  task automatic edge_cases(int count);
    logic [63:0] word;
    hit_t hit;
    int geom;
    int kind;

    for (int i = 0; i < count; i++) begin
      kind = below(8);
      geom = 8 + below(2);
      case (kind)
        0: begin
          hit = hit_near(geom, 0, 256 * below(64), 0, 2000, 0);
          hit.u0 = 32'h3BA3D70A;
          hit.u1 = 32'h3BA3D70A;
          hit.u2 = 32'h3BA3D70A;
        end
        1: begin
          hit = hit_near(geom, 0, 256 * below(64), 0, 2000, 0);
          hit.u0 = chance(50) ? 32'h3F7EB852 : 32'h3F7FF972;
          hit.u1 = chance(50) ? 32'h3F800000 : 32'h3F800054;
          hit.u2 = chance(50) ? 32'h3F7FFFFF : 32'h00000000;
        end
        2: begin
          hit = hit_near(geom, 256 * below(64), 0, 2000, 0, 0);
          hit.v0 = chance(50) ? 32'hBB23D70A : 32'h3C23D70A;
          hit.v1 = chance(50) ? 32'h3F7EB852 : 32'h80000000;
          hit.v2 = 32'h3F800000;
        end
        3: hit = with_specials(hit_near(geom, 256 * below(64), 256 * below(64), 4000, 4000, 0));
        4: hit = hit_near(geom, 256 * below(64), 256 * below(64), 3000, 3000, 1);
        5: begin
          geom = 5 + below(2);
          hit = hit_near(geom, 256 * below(128), 256 * below(32), 2000, 2000, 0);
          while (threshold(hit, frame_seed) != (geom == 5 ? 8'd255 : 8'd0))
            hit.prim_id = next_random();
          word = verdict(hit, texture[geom], frame_seed, 0);
          if (word[63] != (geom == 5))
            $fatal(1, "bench: model gives accept %b on descriptor %0d", word[63], geom);
        end
        6: begin
          geom = 5 + below(2);
          hit = hit_near(geom, 256 * below(128), 256 * below(32), 2000, 2000, 0);
          while (threshold(hit, frame_seed) != (geom == 5 ? 8'd0 : 8'd255))
            hit.prim_id = next_random();
        end
        default: begin
          geom = 10 + below(2);
          hit = hit_near(geom, longint'(below(1 << 20)), longint'(below(1 << 12)), 1 << 16, 1 << 10, chance(30));
        end
      endcase
      feed(i & 1, hit);
    end
  endtask

  task automatic run_edges();
    logic [63:0] state;

    bring_up();
    write_texture(5, make_descriptor(23'h700000, 7, 5, 1, 1));
    write_texture(6, make_descriptor(23'h680000, 7, 5, 0, 1));
    write_texture(8, make_descriptor(23'h000200, 6, 6, 0, 0));
    write_texture(9, make_descriptor(23'h000400, 6, 6, 1, 1));
    write_texture(10, make_descriptor(23'h200000, 15, 0, 0, 1));
    write_texture(11, make_descriptor(23'h300000, 1, 14, 1, 0));
    write_seed();
    read_check(8'd10);
    read_check(8'd11);
    u_l1.configure(90, 100, 10, 80, 0);
    set_offer(100);

    // The same cases cold, with replays, then warm
    state = random_state;
    edge_cases(800);
    wait_idle(40000);
    random_state = state;
    edge_cases(800);
    wait_idle(40000);

    // Verdicts on the last bit of an interpolation product
    precision_cases();
    check_credits();
    read_check(8'd129);
  endtask

  // Back-to-back fills under full traffic
  task automatic run_fills();
    bring_up();
    write_texture(1, make_descriptor(23'h010000, 8, 7, 1, 1));
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    u_l1.configure(100, 100, 20, 40, 8);
    geoms = '{1, 1, 1, 4};
    share_percent = 10;
    wide_percent = 5;
    set_offer(100);
    fork
      random_traffic(0, 2000);
      random_traffic(1, 2000);
    join
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // Held-back hits and drains
  task automatic settle(int cycles);
    while (u_send0.depth() > 0 || u_send1.depth() > 0 || hit_valid != 2'b00)
      @(posedge clk);
    repeat (cycles)
      @(posedge clk);
  endtask

  function automatic int lane_backlog(int lane, int sent_mark, int pulse_mark);
    if (lane == 0)
      return (u_send0.sent - sent_mark) - (u_send0.credit_pulses - pulse_mark);
    return (u_send1.sent - sent_mark) - (u_send1.credit_pulses - pulse_mark);
  endfunction

  // With the fills held back no hit can leave, so status reads must come to show every hit
  // that has left its hit queue as parked. How soon is not specified, so the reads go on until
  // a liveness limit. A read counts only if no hit was sent or admitted while it ran.
  function automatic int parked_due(int sent_mark [2], int pulse_mark [2]);
    return u_check.pending_count() - lane_backlog(0, sent_mark[0], pulse_mark[0])
           - lane_backlog(1, sent_mark[1], pulse_mark[1]);
  endfunction

  task automatic await_parked(int sent_mark [2], int pulse_mark [2], int limit);
    logic [63:0] value;
    longint start;
    int expected;
    int parked;
    bit steady;

    start = u_check.cycle;
    do begin
      expected = parked_due(sent_mark, pulse_mark);
      read_register(8'd129, value);
      parked = int'(value[15:8]);
      steady = parked_due(sent_mark, pulse_mark) == expected;
      if (!(steady && parked == expected) && u_check.cycle - start > limit) begin
        bench_error($sformatf("status: %0d parked hits after %0d cycles, expected %0d with the fills held back",
               parked, limit, expected));
        break;
      end
    end while (!(steady && parked == expected));
  endtask

  // A hit whose verdict differs between the current seed and another
  function automatic hit_t seed_sensitive_hit(int geom, longint x, longint y, logic [31:0] other_seed);
    hit_t hit;
    logic [63:0] old_word;
    logic [63:0] new_word;

    hit = hit_near(geom, x, y, 30, 30, 0);
    for (int attempt = 0; attempt < 64; attempt++) begin
      old_word = verdict(hit, texture[geom], frame_seed, u_l1.generation);
      new_word = verdict(hit, texture[geom], other_seed, u_l1.generation);
      if (old_word[63] != new_word[63])
        break;
      hit.prim_id = next_random();
    end
    return hit;
  endfunction

  // A steady-state hit whose verdict differs between the current seed and another, while a
  // seed write is on its way
  bit seed_pending = 0;

  function automatic hit_t seed_workload_hit(int lane, logic [31:0] other_seed);
    hit_t hit;
    logic [63:0] old_word;
    logic [63:0] new_word;

    hit = workload_hit(lane);
    for (int attempt = 0; seed_pending && attempt < 64; attempt++) begin
      old_word = verdict(hit, texture[0], frame_seed, u_l1.generation);
      new_word = verdict(hit, texture[0], other_seed, u_l1.generation);
      if (old_word[63] != new_word[63])
        break;
      if (attempt % 8 == 7)
        hit = workload_hit(lane);
      else
        hit.prim_id = next_random();
    end
    return hit;
  endfunction

  // A seed write under traffic that turns on the seed. A verdict from the old seed shows a
  // hit that went ahead of the drain, even one sent after reg_req rose, and it is held to
  // the latency limit like every hit sent before. From idle lanes no queue holds a backlog,
  // so the limit is the 16 cycles that the specification gives a hit without a stall.
  task automatic drain_in_traffic(int limit, logic [31:0] new_seed);
    int requests;

    requests = u_l1.requests;
    u_check.start_window(u_check.cycle, u_check.cycle + 100000, 1, limit);
    u_check.bound_old_state = 1;
    fork
      write_register(8'd128, {32'(next_random()), new_seed});
      begin
        wait (reg_req === 1'b1);
        u_check.window_bounded = 0;
      end
    join
    seed_pending = 0;
    u_check.stop_window();
    if (u_l1.requests != requests)
      bench_error($sformatf("drain: %0d miss requests while the latency bound was checked", u_l1.requests - requests));
    $display("drain: longest latency %0d cycles against a limit of %0d, %0d hits sent after reg_req rose went ahead",
             u_check.measured_worst, limit, u_check.ahead_verdicts);
    if (u_check.ahead_verdicts == 0)
      bench_error($sformatf("drain: no hit sent after reg_req rose went ahead of the seed write"));
  endtask

  task automatic run_drain();
    hit_t cold;
    logic [31:0] next_seed;
    logic [63:0] value;
    bit lost;
    int sent_mark [2];
    int pulse_mark [2];

    bring_up();
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    set_offer(100);
    next_seed = next_random();

    // Every hit parks while the fills are held back
    u_l1.configure(100, 0, 4, 40, 0);
    sent_mark[0] = u_send0.sent;
    sent_mark[1] = u_send1.sent;
    pulse_mark[0] = u_send0.credit_pulses;
    pulse_mark[1] = u_send1.credit_pulses;
    for (int i = 0; i < 40; i++) begin
      feed(0, seed_sensitive_hit(4, 256 * (8 * (i % 6) + 3) + 192, 256 * (4 * 200 + 1) + 192, next_seed));
      feed(1, seed_sensitive_hit(4, 256 * (8 * (8 + i % 6) + 3) + 192, 256 * (4 * 200 + 1) + 192, next_seed));
    end
    settle(0);
    await_parked(sent_mark, pulse_mark, 4000);

    // More hits than replay slots, so that the last ones wait in the hit queues
    sent_mark[0] = u_send0.sent;
    sent_mark[1] = u_send1.sent;
    pulse_mark[0] = u_send0.credit_pulses;
    pulse_mark[1] = u_send1.credit_pulses;
    for (int i = 0; i < 30; i++) begin
      feed(0, seed_sensitive_hit(4, 256 * (8 * (i % 6) + 3) + 192, 256 * (4 * 200 + 1) + 192, next_seed));
      feed(1, seed_sensitive_hit(4, 256 * (8 * (8 + i % 6) + 3) + 192, 256 * (4 * 200 + 1) + 192, next_seed));
    end
    await_parked(sent_mark, pulse_mark, 4000);
    $display("drain: %0d and %0d hits wait in the hit queues, %0d without verdicts",
             lane_backlog(0, sent_mark[0], pulse_mark[0]), lane_backlog(1, sent_mark[1], pulse_mark[1]),
             u_check.pending_count());
    if (lane_backlog(0, sent_mark[0], pulse_mark[0]) == 0 || lane_backlog(1, sent_mark[1], pulse_mark[1]) == 0)
      bench_error($sformatf("drain: the hit queues should hold hits while every replay slot is taken"));

    // The queued hits were on the pins before reg_req rose, so they must see the old seed
    fork
      write_register(8'd128, {32'(next_random()), next_seed});
      begin
        wait (reg_req === 1'b1);
        repeat (20)
          @(posedge clk);
        u_l1.fill_percent = 100;
      end
    join
    wait_idle(40000);
    check_credits();
    read_check(8'd129);

    // A second fill for a request that its first fill answered, while the hits on it replay
    core_reset();
    u_l1.configure(100, 0, 4, 40, 0);
    for (int i = 0; i < 20; i++) begin
      feed(0, hit_near(4, 256 * (8 * 20 + 3) + 192, 256 * (4 * 210 + 1) + 192, 30, 30, 0));
      feed(1, hit_near(4, 256 * (8 * 20 + 3) + 192, 256 * (4 * 210 + 1) + 192, 30, 30, 0));
    end
    settle(200);
    read_check(8'd129);
    u_l1.repeat_next_fill();
    u_l1.fill_percent = 100;
    wait_idle(40000);
    error_expected = 1;
    read_check(8'd129);

    // A port reset during the tag clear of an invalidate: the clear still runs to its end
    u_l1.generation = 1;
    u_check.stage_generation(1);
    fork
      port_access(0, 1, 8'd130, 64'd0, value, lost);
      begin
        wait (reg_req === 1'b1);
        repeat (20)
          @(negedge cfg_clk);
        cfg_rst_n <= 1'b0;
        repeat (4)
          @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    if (u_check.uncertain)
      u_check.resolve(1);
    read_check(8'd129);
    fork
      for (int i = 0; i < 100; i++)
        feed(0, hit_near(4, 256 * (8 * (i % 6) + 3) + 192, 256 * (4 * 200 + 1) + 192, 30, 30, 0));
      for (int i = 0; i < 100; i++)
        feed(1, hit_near(4, 256 * (8 * 20 + 3) + 192, 256 * (4 * 210 + 1) + 192, 30, 30, 0));
    join
    wait_idle(40000);

    // A status read waiting out the tag clear after rst_n, its port reset around the clear's end
    for (int offset = 0; offset < 60; offset++) begin
      core_reset();
      fork
        begin
          @(negedge cfg_clk);
          u_check.mark();
          u_reg.access(0, 8'd129, 64'd0, value, lost);
          if (!lost)
            check_read(8'd129, value);
        end
        begin
          repeat (230 + offset)
            @(posedge clk);
          cfg_rst_n <= 1'b0;
          repeat (4)
            @(negedge cfg_clk);
          cfg_rst_n <= 1'b1;
        end
      join
    end
    geoms = '{4};
    fork
      random_traffic(0, 100);
      random_traffic(1, 100);
    join
    wait_idle(40000);

    // Hits that go ahead of a drain are held to the latency bound, first with the lanes
    // started idle and then behind the backlog that a fill leaves under full-rate traffic
    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    u_l1.configure(100, 100, 8, 24, 0);
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 8; column++)
        feed((row + column) & 1, hit_near(0, 256 * (8 * column + 3) + 192, 256 * (4 * row + 1) + 192, 0, 0, 0));
    wait_idle(20000);
    next_seed = next_random();
    seed_pending = 1;
    fork
      for (int i = 0; i < 400; i++)
        feed(0, seed_workload_hit(0, next_seed));
      for (int i = 0; i < 400; i++)
        feed(1, seed_workload_hit(1, next_seed));
      begin
        repeat (100)
          @(posedge clk);
        drain_in_traffic(16, next_seed);
      end
    join
    wait_idle(40000);

    cold = hit_near(4, 256 * (8 * 200 + 3) + 192, 256 * (4 * 300 + 1) + 192, 0, 0, 0);
    next_seed = next_random();
    seed_pending = 1;
    fork
      for (int i = 0; i < 1500; i++)
        feed(0, i == 100 ? cold : seed_workload_hit(0, next_seed));
      for (int i = 0; i < 1500; i++)
        feed(1, seed_workload_hit(1, next_seed));
      begin
        wait (u_check.pending.exists(int'(cold.ray_id)));
        wait (!u_check.pending.exists(int'(cold.ray_id)));
        repeat (40)
          @(posedge clk);
        drain_in_traffic(18, next_seed);
      end
    join
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // A hit whose verdict turns on the last bit of one of its four products. The product's low
  // 16 bits are 1 or all ones, so any error in it moves U or V by one step, and at a size of
  // 4096 one step of U or V is one step of the filter fraction. The threshold lies between
  // the two outcomes.
  function automatic hit_t product_hit(int geom, int product);
    hit_t hit;
    longint weight;
    longint inverse;
    longint low;
    longint difference;
    longint start;
    longint level;
    longint other;
    longint u;
    longint v;
    int step;
    int near_alpha;
    int far_alpha;
    int target;
    logic [31:0] first;
    logic [31:0] moved;
    logic [31:0] fixed;

    hit = make_hit(geom, 0, 0, 0, 0, 0);
    for (int attempt = 0; attempt < 200; attempt++) begin
      weight = 2 * longint'(below(32768)) + 1;
      inverse = weight;
      repeat (4)
        inverse = (inverse * (2 - weight * inverse)) & 64'hFFFF;
      step = chance(50) ? -1 : 1;
      low = ((step < 0 ? 1 : 65535) * inverse) & 64'hFFFF;
      difference = (longint'(below(121)) - 60) * 65536 + low;
      start = longint'(below(1 << 22)) - (longint'(1) <<< 21);
      level = start + ((weight * difference) >>> 16);
      other = longint'(below(1 << 22)) - (longint'(1) <<< 21);
      u = product < 2 ? level : other;
      v = product < 2 ? other : level;
      near_alpha = alpha_at(u, v, texture[geom], u_l1.generation);
      if (product < 2)
        far_alpha = alpha_at(u + step, v, texture[geom], u_l1.generation);
      else
        far_alpha = alpha_at(u, v + step, texture[geom], u_l1.generation);
      if (near_alpha == far_alpha)
        continue;
      target = near_alpha < far_alpha ? near_alpha : far_alpha;

      first = fp32(start, 20);
      moved = fp32(start + difference, 20);
      fixed = fp32(other, 20);
      hit.b1 = product % 2 == 0 ? fp32(weight, 16) : 32'd0;
      hit.b2 = product % 2 == 1 ? fp32(weight, 16) : 32'd0;
      if (product < 2) begin
        hit.u0 = first;
        hit.u1 = product == 0 ? moved : first;
        hit.u2 = product == 1 ? moved : first;
        {hit.v0, hit.v1, hit.v2} = {3{fixed}};
      end else begin
        hit.v0 = first;
        hit.v1 = product == 2 ? moved : first;
        hit.v2 = product == 3 ? moved : first;
        {hit.u0, hit.u1, hit.u2} = {3{fixed}};
      end
      if (interpolate(hit.u0, hit.u1, hit.u2, hit.b1, hit.b2) != u ||
          interpolate(hit.v0, hit.v1, hit.v2, hit.b1, hit.b2) != v)
        $fatal(1, "bench: product hit interpolates to another point");
      for (int search = 0; search < 4096; search++) begin
        if (int'(threshold(hit, frame_seed)) == target)
          return hit;
        hit.prim_id = next_random();
      end
    end
    $fatal(1, "bench: no product hit found");
    return hit;
  endfunction

  task automatic precision_cases();
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    u_l1.configure(90, 100, 4, 40, 0);
    set_offer(100);
    fork
      for (int i = 0; i < 300; i++)
        feed(0, product_hit(4, i % 4));
      for (int i = 0; i < 300; i++)
        feed(1, product_hit(4, (i + 2) % 4));
    join
    wait_idle(40000);
  endtask

  task automatic run_precision();
    bring_up();
    precision_cases();
    check_credits();
    read_check(8'd129);
  endtask

  // Resets
  int unsigned start_seed = 0;
  int sweep_resets = 0;

  task automatic resolve_abandoned(logic [7:0] address, logic [63:0] old_value, logic [63:0] new_value,
                                   bit immediate);
    logic [63:0] value;
    bit lost;

    u_check.mark();
    port_access(immediate, 0, address, 64'd0, value, lost);
    if (lost)
      bench_error($sformatf("read after a port reset lost"));
    if (u_check.uncertain) begin
      if (value !== old_value && value !== new_value)
        bench_error($sformatf("register %0d read %h after an abandoned write, neither the old %h nor the written %h",
               address, value, old_value, new_value));
      u_check.resolve(value === new_value);
      texture[address] = value;
    end else begin
      check_read(address, value);
    end
  endtask

  task automatic first_read(logic [7:0] address, bit immediate);
    logic [63:0] value;
    bit lost;

    u_check.mark();
    port_access(immediate, 0, address, 64'd0, value, lost);
    if (lost)
      bench_error($sformatf("read of %0d in the first cycle after a reset lost", address));
    check_read(address, value);
  endtask

  task automatic port_reset();
    cfg_rst_n <= 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  // Kind 0 is cfg_rst_n, 1 is rst_n and 2 is both, falling within one clk cycle, each at its
  // minimum length. Called at a falling cfg_clk edge.
  task automatic reset_of_kind(int kind);
    if (kind == 0)
      port_reset();
    else if (kind == 1)
      core_reset();
    else
      fork
        core_reset();
        port_reset();
      join
    sweep_resets++;
  endtask

  function automatic string reset_name(int kind);
    if (kind == 0)
      return "cfg_rst_n";
    if (kind == 1)
      return "rst_n";
    return "both resets";
  endfunction

  // cfg_clk cycles from the rise of reg_req to three cycles after the fall of reg_ack, for an
  // undisturbed access like the sweep's
  task automatic access_cycles(bit write, logic [7:0] address, output int cycles);
    realtime start;

    @(negedge cfg_clk);
    start = $realtime;
    if (write)
      write_texture(address, make_descriptor(23'(next_random()), 6, 6, 1, 1));
    else
      read_check(address);
    cycles = int'(($realtime - start) / cfg_period_ns) + 3;
  endtask

  // A reset in each cfg_clk cycle of a descriptor access, or in as many cycles spread over it
  // as samples gives, then a read of the descriptor in the first cycle after the reset. While
  // the port is reset the requester's lines show a write of other data to the same or another
  // descriptor, which must never be applied.
  task automatic reset_sweep(int kind, bit write, logic [7:0] address, logic [7:0] other, int samples = 0);
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    bit lost;
    int length;
    int stride;
    string what;

    access_cycles(write, address, length);
    stride = samples > 0 && length > samples ? length / samples : 1;
    what = "read";
    if (write)
      what = "write";
    $display("resets: %s in every %0d of %0d cfg_clk cycles of a descriptor %s", reset_name(kind), stride,
             length, what);
    u_reg.stray = kind != 1;
    for (int offset = 0; offset < length; offset += stride) begin
      old_value = texture[address];
      new_value = make_descriptor(23'(next_random()), below(16), below(16), chance(50), chance(50));
      u_reg.stray_address = offset % 2 == 0 ? address : other;
      u_reg.stray_data = {next_random(), next_random()};
      if (write)
        u_check.stage(address, new_value);
      else
        u_check.mark();
      fork
        begin
          port_access(0, write, address, new_value, value, lost);
          if (!lost && write)
            texture[address] = new_value;
          if (!lost && !write)
            check_read(address, value);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset)
            @(negedge cfg_clk);
          reset_of_kind(kind);
        end
      join

      // reg_ack can still rise in the two cycles that the port reset takes to act
      if (write && lost && !u_check.uncertain)
        texture[address] = new_value;
      if (write && lost && u_check.uncertain)
        resolve_abandoned(address, old_value, new_value, kind == 0);
      else
        first_read(address, kind == 0);
    end
    u_reg.stray = 0;
    read_check(other);
  endtask

  // Case R3 of the design review: rst_n falls while the acknowledge of a seed read or write
  // crosses to cfg_clk. cfg_clk moves against clk in steps over a whole clk period, and at each
  // phase rst_n falls in each clk cycle from four cfg_clk cycles before reg_ack would rise to
  // two clk cycles after, as an undisturbed read at that phase shows. A read acknowledged
  // before the clear returns the old seed and one served after it returns 0. A write
  // acknowledged before the clear is undone by it, and one served after it stays.
  task automatic reset_at_acknowledge(real step_ns);
    logic [63:0] value;
    logic [63:0] old_seed;
    logic [63:0] new_seed;
    logic [63:0] expected;
    bit lost;
    bit write;
    int ahead;
    int reach;
    int steps;
    int early;
    int crossing;
    int late;
    realtime fall;
    realtime rise;
    realtime acknowledged;

    early = 0;
    crossing = 0;
    late = 0;
    steps = int'(period_ns / step_ns);
    reach = int'(4.0 * cfg_period_ns / period_ns);
    for (int step = 0; step < steps; step++) begin
      cfg_shift_ns = step_ns;
      repeat (2)
        @(negedge cfg_clk);
      write_seed();
      read_check(8'd128);
      ahead = int'((u_check.ack_rise - u_check.request_rise) / period_ns);
      for (int offset = -2; offset <= reach && offset <= ahead; offset++) begin
        write = offset % 2 != 0;
        if (!write && frame_seed == '0)
          write_seed();
        old_seed = {32'd0, frame_seed};
        new_seed = {next_random(), next_random()};
        if (write)
          u_check.stage(8'd128, new_seed);
        else
          u_check.mark();
        fork
          port_access(0, write, 8'd128, new_seed, value, lost);
          begin
            wait (reg_req === 1'b1);
            repeat (ahead - offset)
              @(posedge clk);
            rst_n <= 1'b0;
            fall = $realtime;
            repeat (32)
              @(posedge clk);
            rst_n <= 1'b1;
            rise = $realtime;
          end
        join
        acknowledged = u_check.ack_rise;
        error_expected = 0;
        if (lost)
          bench_error("seed access abandoned without a port reset");
        if (acknowledged > fall && acknowledged < rise && acknowledged >= fall + 3.0 * cfg_period_ns)
          bench_error($sformatf("register port: reg_ack rose at %0t, more than three cfg_clk cycles after rst_n fell at %0t",
                 acknowledged, fall));
        if (acknowledged < fall)
          early++;
        else if (acknowledged < rise)
          crossing++;
        else
          late++;

        // The read's own data, or the seed that a read in the first cycle after the clear finds
        if (write) begin
          frame_seed = acknowledged > rise ? new_seed[31:0] : '0;
          first_read(8'd128, 1);
        end else begin
          expected = acknowledged < rise ? old_seed : 64'd0;
          if (value !== expected)
            bench_error($sformatf("seed read acknowledged at %0t, with rst_n low from %0t to %0t, returned %h, expected %h",
                   acknowledged, fall, rise, value, expected));
          frame_seed = '0;
        end
      end
    end
    $display("resets: rst_n across a seed access at %0d cfg_clk phases %0.0f ps apart: acknowledged %0d times before rst_n fell, %0d while it was low, %0d after the clear",
             steps, step_ns * 1000.0, early, crossing, late);
    if (crossing == 0)
      bench_error("resets: no acknowledge crossed while rst_n fell, so the sweep missed its case");
    write_seed();
  endtask

  // Clearing writes against each reset alone, in traffic: a port reset in the middle of the
  // write may or may not leave it applied, and rst_n clears the bit whatever the write does.
  // Then a status read, and separately a clearing write, in the first cfg_clk cycle after each
  // reset ends.
  task automatic status_resets();
    logic [63:0] value;
    logic [63:0] written;
    bit lost;
    bit abandoned;
    string outcome;

    // A clearing write abandoned before any cfg_clk edge saw its request
    bogus_fill();
    fork
      port_access(0, 1, 8'd129, 64'd1, value, lost);
      begin
        wait (reg_req === 1'b1);
        #(cfg_period_ns / 4.0);
        port_reset();
      end
    join
    if (!lost)
      bench_error("resets: a clearing write whose requester was reset before a cfg_clk edge was acknowledged");
    first_read(8'd129, 1);

    // Each reset alone in the middle of a write to the status register
    for (int kind = 0; kind < 3; kind++) begin
      bogus_fill();
      read_check(8'd129);
      written = {next_random(), next_random()};
      written[0] = kind != 2;
      fork
        port_access(0, 1, 8'd129, written, value, abandoned);
        begin
          wait (reg_req === 1'b1);
          @(negedge cfg_clk);
          reset_of_kind(kind == 0 ? 0 : 1);
        end
      join
      if (kind == 0) begin
        u_check.mark();
        port_access(1, 0, 8'd129, 64'd0, value, lost);
        if (lost)
          bench_error("resets: a status read in the first cfg_clk cycle after cfg_rst_n was abandoned");
        outcome = abandoned ? "abandoned" : "acknowledged";
        outcome = {outcome, value[0] ? ", bit 0 reads 1" : ", bit 0 reads 0"};
        $display("resets: cfg_rst_n in the middle of a clearing write, which was %s", outcome);
        if (abandoned)
          error_expected = STATUS_CLEAR ? value[0] : 1'b1;
        else
          error_expected = !STATUS_CLEAR;
        check_read(8'd129, value);
      end else begin
        if (abandoned)
          bench_error("resets: a write to the status register was abandoned by rst_n alone");
        error_expected = 0;
        read_check(8'd129);
      end
    end

    // Accesses in the first cfg_clk cycle after each reset ends
    for (int kind = 0; kind < 3; kind++) begin
      bogus_fill();
      @(negedge cfg_clk);
      reset_of_kind(kind);
      first_read(8'd129, kind == 0);
      bogus_fill();
      @(negedge cfg_clk);
      reset_of_kind(kind);
      if (kind != 0)
        error_expected = 0;
      port_access(kind == 0, 1, 8'd129, {next_random(), next_random()} | 64'd1, value, lost);
      if (lost)
        bench_error($sformatf("resets: a clearing write in the first cfg_clk cycle after %s was abandoned", reset_name(kind)));
      if (STATUS_CLEAR)
        error_expected = 0;
      read_check(8'd129);
    end
  endtask

  // A clearing write whose request rises while rst_n is low is served after the tag clear. A
  // hit sent without a credit during the clear sets the bit, and the write then clears it.
  // With a port reset before the clear ends, the write is abandoned before it can be
  // applied and the bit stays set.
  task automatic status_pending_reset();
    logic [63:0] value;
    bit lost;
    realtime rise;
    string outcome;

    for (int abandon = 0; abandon < 2; abandon++) begin
      fork
        core_reset();
        begin
          repeat (2)
            @(negedge cfg_clk);
          port_access(1, 1, 8'd129, {next_random(), next_random()} | 64'd1, value, lost);
        end
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          rise = $realtime;
          repeat (100)
            @(negedge clk);
          u_send0.push(line_hit(0, 1, 1));
          u_send0.send_without_credit();
          if (abandon) begin
            repeat (40)
              @(negedge clk);
            @(negedge cfg_clk);
            port_reset();
          end
        end
      join
      if (lost && !abandon)
        bench_error("resets: a clearing write pending during rst_n was abandoned");
      if (!lost && abandon)
        bench_error("resets: a clearing write pending during rst_n was acknowledged although its requester was reset");
      if (!lost && u_check.ack_rise < rise + 256 * clk_step)
        bench_error($sformatf("resets: a clearing write pending during rst_n was acknowledged at %0t, before the tag clear after %0t can have finished",
               u_check.ack_rise, rise));
      error_expected = abandon || !STATUS_CLEAR;
      first_read(8'd129, abandon);
      outcome = abandon ? "abandoned by cfg_rst_n during the clear" : "served after the clear";
      $display("resets: a clearing write pending during rst_n, %s, and a hit without a credit during the tag clear: the bit reads %0d",
               outcome, error_expected);
    end
  endtask

  // cfg_rst_n in each cfg_clk cycle of a clearing write from idle lanes. Acknowledged, the write
  // has cleared the bit. Abandoned, it may have been applied or not.
  task automatic status_port_sweep();
    logic [63:0] value;
    bit lost;
    bit abandoned;
    string seen;

    seen = "";
    for (int offset = 0; offset < 8; offset++) begin
      bogus_fill();
      fork
        port_access(0, 1, 8'd129, {next_random(), next_random()} | 64'd1, value, abandoned);
        begin
          wait (reg_req === 1'b1);
          repeat (offset)
            @(negedge cfg_clk);
          port_reset();
        end
      join
      u_check.mark();
      port_access(1, 0, 8'd129, 64'd0, value, lost);
      if (lost)
        bench_error("resets: a status read in the first cfg_clk cycle after cfg_rst_n was abandoned");
      if (abandoned)
        error_expected = STATUS_CLEAR ? value[0] : 1'b1;
      else
        error_expected = !STATUS_CLEAR;
      check_read(8'd129, value);
      seen = {seen, abandoned ? "a" : "k", value[0] ? "1 " : "0 "};
    end
    $display("resets: cfg_rst_n in cfg_clk cycles 0 to 7 of a clearing write (a abandoned, k acknowledged, then 0 cleared, 1 set): %s",
             seen);
  endtask

  // An access whose requester keeps reg_req high for 117 cfg_clk cycles after reg_ack, well
  // past the tag clear. rst_n falls for its minimum length at clk edge offset + 1 after reg_ack
  // rises, or, for a negative offset, -offset cycles before reg_ack would rise (ahead cycles
  // after reg_req). An access acknowledged by the third cfg_clk edge after the fall is
  // complete, and reg_ack must then stay low until reg_req falls. A pending one is served after
  // the clear, which served_after reports.
  task automatic held_over_reset(bit write, logic [7:0] address, logic [63:0] value, int offset, int ahead,
                                 output bit served_after);
    logic [63:0] data;
    bit lost;
    realtime fall;
    realtime rise;
    string what;

    if (write && address <= 8'd128)
      u_check.stage(address, value);
    if (!write)
      u_check.mark();
    u_reg.hold_cycles = 117;
    u_reg.repeated_acks = 0;
    fork
      port_access(0, write, address, value, data, lost);
      begin
        wait (reg_req === 1'b1);
        if (offset >= 0) begin
          wait (reg_ack === 1'b1);
          repeat (offset + 1)
            @(posedge clk);
        end else begin
          repeat (ahead + offset)
            @(posedge clk);
        end
        rst_n <= 1'b0;
        fall = $realtime;
        repeat (32)
          @(posedge clk);
        rst_n <= 1'b1;
        rise = $realtime;
      end
    join
    u_reg.hold_cycles = 0;
    error_expected = 0;
    served_after = u_check.ack_rise > rise;
    if (lost)
      bench_error($sformatf("resets: a held access to register %0d abandoned without a port reset", address));
    what = "read";
    if (write)
      what = "write";
    if (u_reg.repeated_acks > 0)
      bench_error($sformatf("register port: reg_ack rose again by %0t in the handshake of a %s of register %0d acknowledged at %0t, while reg_req stayed high over rst_n (low from %0t to %0t)",
             u_reg.repeated_ack_at, what, address, u_check.ack_rise, fall, rise));
    if (write && address == 8'd128)
      frame_seed = served_after ? value[31:0] : '0;
    if (!write)
      check_read(address, data);
  endtask

  // A seed write with rst_n in each of the four clk cycles after reg_ack, a descriptor read,
  // and a clearing write with a hit without a credit during the tag clear. Then rst_n in every
  // third cycle before the acknowledge of a seed write, where some writes must be pending.
  task automatic held_requests();
    bit served_after;
    int ahead;
    int pending;
    int trials;

    for (int offset = 0; offset < 4; offset++) begin
      held_over_reset(1, 8'd128, 64'h00000000_B1FB9201, offset, 0, served_after);
      read_check(8'd128);
    end

    held_over_reset(0, 8'd101, 64'd0, 1, 0, served_after);

    fork
      held_over_reset(1, 8'd129, {next_random(), next_random()} | 64'd1, 2, 0, served_after);
      // The checker's negedge of rst_n was missed in Verilator while this process waited on the
      // level of rst_n, so it waits on the edges.
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        repeat (100)
          @(negedge clk);
        u_send0.push(line_hit(0, 1, 1));
        u_send0.send_without_credit();
      end
    join
    error_expected = 1;
    read_check(8'd129);

    write_seed();
    ahead = int'((u_check.ack_rise - u_check.request_rise) / period_ns);
    pending = 0;
    trials = 0;
    for (int early = 1; early <= ahead && early <= 31; early += 3) begin
      held_over_reset(1, 8'd128, {next_random(), next_random()}, -early, ahead, served_after);
      pending += served_after;
      trials++;
      read_check(8'd128);
    end
    $display("resets: rst_n 1 to 31 cycles before a held seed write's acknowledge, %0d cycles after its request: %0d of %0d writes were served after the clear",
             ahead, pending, trials);
    if (pending == 0)
      bench_error("resets: no held seed write was still pending when rst_n fell, so the sweep missed its case");
    write_seed();
  endtask

  task automatic run_resets();
    logic [63:0] value;
    logic [63:0] start_rdata;
    bit random_start;

    random_start = $value$plusargs("start_seed=%d", start_seed);
    fork
      bring_up();
      begin
        @(negedge cfg_clk);
        start_rdata = reg_rdata;
      end
    join

    // The start state shows in reg_rdata before the first access and in a descriptor never written
    read_register(8'd90, value);
    if (random_start)
      $display("resets: random start, seed %0d", start_seed);
    $display("resets: reg_rdata %h before the first access, descriptor 90 %h before any write", start_rdata,
             value);
    if (random_start && (start_rdata === '0 || value === '0 || $isunknown({start_rdata, value})))
      bench_error("resets: a random start was asked for, but reg_rdata or the descriptor shows none");

    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    write_texture(1, make_descriptor(23'h010000, 8, 7, 1, 1));
    write_texture(100, make_descriptor(23'h060000, 6, 6, 1, 1));
    write_texture(101, make_descriptor(23'h070000, 6, 6, 1, 1));
    write_texture(102, make_descriptor(23'h080000, 6, 6, 1, 1));
    write_seed();
    u_l1.configure(90, 100, 4, 24, 0);
    geoms = '{0, 1};
    share_percent = 20;
    set_offer(90);
    traffic_on = 1;

    // Each reset alone and both together in mid-traffic, then a read in the first cfg_clk
    // cycle after the reset
    fork
      while (traffic_on) begin
        feed(0, random_hit(0));
      end
      while (traffic_on) begin
        feed(1, random_hit(1));
      end
      begin
        repeat (500)
          @(posedge clk);
        core_reset();
        first_read(8'd128, 0);
        repeat (400)
          @(posedge clk);

        @(negedge cfg_clk);
        port_reset();
        resolve_abandoned(8'd0, texture[0], texture[0], 1);
        repeat (400)
          @(posedge clk);

        write_seed();
        @(negedge cfg_clk);
        reset_of_kind(2);
        first_read(8'd128, 0);
        repeat (200)
          @(posedge clk);

        // Writes to the status register against each reset
        status_resets();
        repeat (200)
          @(posedge clk);

        // Lighter traffic on a warm texture keeps the drains short. Each reset kind falls at
        // four points spread over a write that waits for a drain.
        geoms = '{0};
        set_offer(30);
        repeat (300)
          @(posedge clk);
        for (int kind = 0; kind < 3; kind++)
          reset_sweep(kind, 1, 8'd100, 8'd102, 4);
        traffic_on = 0;
      end
    join
    wait_idle(40000);
    check_credits();

    // Every reset kind in every cycle of a write and of a read
    for (int kind = 0; kind < 3; kind++) begin
      reset_sweep(kind, 1, 8'd100, 8'd102);
      reset_sweep(kind, 0, 8'd101, 8'd102);
    end
    $display("resets: %0d resets in the sweeps", sweep_resets);
    status_port_sweep();
    status_pending_reset();

    reset_at_acknowledge(0.03);

    // Requests held high over rst_n after their acknowledge
    held_requests();

    read_check(8'd100);
    read_check(8'd101);
    read_check(8'd102);
    wait_idle(40000);
    check_credits();
    read_check(8'd129);
  endtask

  // Starvation
  bit lane_paused [2] = '{0, 0};
  int waiting_limit = 32;
  int evict_row = 0;

  task automatic limited_feed(int lane, hit_t hit);
    while (u_check.pending_count() >= waiting_limit || lane_paused[lane])
      @(posedge clk);
    feed(lane, hit);
  endtask

  // Lines A and A + 256 of the 2048-wide texture share a set. P takes A, A + 1, A + 256 and
  // A + 257, Q takes A - 1, A, A + 255 and A + 256, and hits on the 4096-wide texture evict
  // the lines of the neighbouring sets, so P and Q keep missing and joining A and A + 256.
  task automatic joining_traffic(int lane, int column, int row);
    while (traffic_on) begin
      case (below(10))
        0, 1, 2: limited_feed(lane, corner_hit(3, column + 1, row + 1));
        3, 4, 5: limited_feed(lane, corner_hit(3, column, row + 1));
        default: begin
          limited_feed(lane, line_hit(4, (chance(50) ? column - 1 : column + 1) + 256 * below(2), evict_row));
          evict_row = (evict_row + 1) % 1024;
        end
      endcase
    end
  endtask

  function automatic int waited(int ray);
    return int'(u_check.cycle - u_check.pending[ray].cycle);
  endfunction

  // Fails on the first hit that waits longer than the bound for its verdict
  task automatic age_watch(int bound, output int worst);
    int verdicts_at [longint];
    longint sent;

    worst = 0;
    while (traffic_on) begin
      @(posedge clk);
      verdicts_at[u_check.cycle] = u_check.verdicts;
      foreach (u_check.pending[ray]) begin
        if (waited(ray) > worst)
          worst = waited(ray);
        if (waited(ray) > bound) begin
          sent = u_check.pending[ray].cycle + 1;
          bench_error($sformatf("starve: lane %0d ray_id %h, on the pins in cycle %0d, has waited %0d cycles for its verdict while %0d other verdicts went by",
                 u_check.pending[ray].lane, ray, sent - 1, waited(ray),
                 u_check.verdicts - (verdicts_at.exists(sent) ? verdicts_at[sent] : 0)));
          traffic_on = 0;
          break;
        end
      end
    end
  endtask

  task automatic joined_set(int column, int row, int cycles);
    hit_t third;
    int bound;
    int worst;
    longint sent;

    // At most 32 hits wait at once. With the priority handed on, each of the other 31 takes
    // it at most once before a waiting hit gets it. A turn lasts at most a fill round trip
    // (up to 10 cycles in the L1 and about 20 for the request and the two fill phases) and
    // two replays of about 30 cycles each (from the wake to A13, behind the other woken
    // retries). That is about 90 cycles a turn, so no hit may wait more than 3,000 cycles.
    bound = 3000;
    u_l1.configure(100, 100, 4, 10, 0);
    traffic_on = 1;
    fork
      joining_traffic(0, column, row);
      joining_traffic(1, column, row);
      age_watch(bound, worst);

      // Hits on further lines of the set, which fail and hold the priority while the joins go on
      for (int k = 0; k < 4 && traffic_on; k++) begin
        repeat (k == 0 ? 400 : 1400)
          @(posedge clk);
        third = line_hit(3, column, row + 2 + k);
        lane_paused[k % 2] = 1;
        feed(k % 2, third);
        lane_paused[k % 2] = 0;
        while (!u_check.pending.exists(int'(third.ray_id)))
          @(posedge clk);
        sent = u_check.cycle;
        while (u_check.pending.exists(int'(third.ray_id)) && traffic_on)
          @(posedge clk);
        if (traffic_on)
          $display("starve: the hit on line %0d of the set took %0d cycles", k + 3, u_check.cycle - sent);
      end
      begin
        repeat (cycles)
          @(posedge clk);
        traffic_on = 0;
      end
    join
    $display("starve: the longest wait under the joining traffic was %0d cycles", worst);
    wait_idle(40000);
  endtask

  // A holder waits for a way of a full set, and the watched hit arrives after it. Each round
  // lets one fill of that set go, so the holder allocates, and a new hit on the other lane
  // that needs the same set reaches A13 between that allocation and the watched hit's
  // replay. Sending it 8 cycles after the verdict that frees the way puts it there. On
  // another set the watched hit goes on at once, and on the holder's set it is held back by
  // the holder's record and is handed the priority when the holder allocates.
  task automatic overtaken(int lane, int column, int other_column);
    hit_t holding [$];
    hit_t watched;
    int row;
    int rounds;

    // Held back, the watched hit is the only candidate, so the hand-on gives it the priority
    // at the first allocation after it is parked. Six rounds leave a wide margin.
    rounds = 6;
    u_l1.configure(100, 100, 4, 10, 0);
    for (int k = 0; k < rounds + 3; k++)
      u_l1.hold(line_of_hit(line_hit(4, column, 600 + k)));

    // Two hits fill the set and a third becomes the holder
    for (row = 600; row < 603; row++) begin
      holding.push_back(line_hit(4, column, row));
      send(1 - lane, holding[$]);
      repeat (30)
        @(posedge clk);
    end
    watched = line_hit(4, other_column, 900);
    send(lane, watched);
    repeat (40)
      @(posedge clk);

    // Rounds
    for (int round = 0; round < rounds && u_check.pending.exists(int'(watched.ray_id)); round++) begin
      u_l1.let_go(line_of_hit(holding[0]));
      await_verdict(holding[0], 400, "a hit whose fill was let go");
      void'(holding.pop_front());
      repeat (8)
        @(posedge clk);
      holding.push_back(line_hit(4, column, row));
      send(1 - lane, holding[$]);
      row++;
      repeat (40)
        @(posedge clk);
    end
    if (u_check.pending.exists(int'(watched.ray_id)))
      bench_error($sformatf("starve: the retry on lane %0d has no verdict after %0d allocations by newer hits of lane %0d",
             lane, rounds, 1 - lane));
    for (int k = 0; k < rounds + 3; k++)
      u_l1.let_go(line_of_hit(line_hit(4, column, 600 + k)));
    wait_idle(40000);
  endtask

  // Puts a hit on each lane's pins in one cycle and waits until both are there
  task automatic send_pair(hit_t first, hit_t second, string what);
    int waited;

    u_send0.push(first);
    u_send1.push(second);
    waited = 0;
    while (!u_check.pending.exists(int'(first.ray_id)) || !u_check.pending.exists(int'(second.ray_id))) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        bench_error($sformatf("starve: %s did not reach the pins", what));
        return;
      end
    end
    if (u_check.pending[int'(first.ray_id)].cycle != u_check.pending[int'(second.ray_id)].cycle)
      bench_error($sformatf("starve: %s reached the pins in cycles %0d and %0d, not in one cycle", what,
             u_check.pending[int'(first.ray_id)].cycle, u_check.pending[int'(second.ray_id)].cycle));
  endtask

  // With both lanes' hits not done at A13 and neither the priority holder, the lanes take
  // turns to allocate. Each lane sends a hit on a new line in a bank of its own, in one
  // cycle, so both miss in one cycle. The winner's line is requested first, while the other
  // hit replays. The gap between contests grows by one cycle each time.
  task automatic lane_turns(int contests);
    hit_t pair [2];
    logic [22:0] lines [2];
    int winner;
    int last_winner;

    u_l1.configure(100, 100, 4, 10, 0);
    last_winner = -1;
    for (int contest = 0; contest < contests; contest++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pair[lane] = new_line_hit(lane);
        lines[lane] = line_of_hit(pair[lane]);
      end
      send_pair(pair[0], pair[1], "a contest's pair of hits");
      await_verdict(pair[0], 400, "a lane 0 hit of a contest");
      await_verdict(pair[1], 400, "a lane 1 hit of a contest");
      if (!requests_of.exists(lines[0]) || !requests_of.exists(lines[1])) begin
        bench_error($sformatf("starve: a line of contest %0d was never requested", contest));
        return;
      end
      winner = requested_in[lines[0]] < requested_in[lines[1]] ? 0 : 1;
      if (winner == last_winner)
        bench_error($sformatf("starve: lane %0d allocated first in two contests in a row (contest %0d, requests %0d cycles apart)",
               winner, contest, requested_in[lines[1 - winner]] - requested_in[lines[winner]]));
      last_winner = winner;
      wait_idle(4000);
      repeat (contest)
        @(posedge clk);
    end
    $display("starve: the lanes took turns in %0d contests", contests);
  endtask

  // Two hits of the other lane hold both ways of a set, with their fills held
  task automatic fill_set(int column, int row, ref hit_t holding [$]);
    for (int k = 0; k < 2; k++) begin
      holding.push_back(line_hit(4, column, row + k));
      u_l1.hold(line_of_hit(holding[$]));
      send(1, holding[$]);
      settle(30);
    end
  endtask

  task automatic let_go_all(ref hit_t holding [$], input int gap);
    foreach (holding[k]) begin
      u_l1.let_go(line_of_hit(holding[k]));
      repeat (gap)
        @(posedge clk);
    end
  endtask

  // Both lanes fail in one cycle. First both need a third line of one full set, then each a
  // third line of its own full set, twice, so that the lanes' turns make each lane the holder
  // once. The set of lane 1 is freed first, so that the other hit waits for the hand-off.
  task automatic both_fail(int column, int row);
    hit_t holding [$];
    hit_t first_sets [$];
    hit_t pair [2];

    u_l1.configure(100, 100, 4, 10, 0);
    fill_set(column, row, holding);
    pair[0] = line_hit(4, column, row + 2);
    pair[1] = line_hit(4, column, row + 3);
    send_pair(pair[0], pair[1], "two hits on one full set");
    settle(60);
    let_go_all(holding, 100);
    await_verdict(pair[0], 1000, "a lane 0 hit that failed with the other lane");
    await_verdict(pair[1], 1000, "a lane 1 hit that failed with the other lane");
    wait_idle(4000);

    for (int round = 0; round < 2; round++) begin
      holding.delete();
      first_sets.delete();
      fill_set(column + 1 + 2 * round, row, holding);
      fill_set(column + 2 + 2 * round, row, first_sets);
      pair[0] = bank_hit(0, column + 1 + 2 * round, row + 2);
      pair[1] = bank_hit(1, column + 2 + 2 * round, row + 2);
      send_pair(pair[0], pair[1], "two hits on two full sets");
      settle(60);
      let_go_all(first_sets, 100);
      let_go_all(holding, 100);
      await_verdict(pair[0], 1000, "a lane 0 hit that failed with the other lane");
      await_verdict(pair[1], 1000, "a lane 1 hit that failed with the other lane");
      wait_idle(4000);
    end
  endtask

  // A holder waits for a way of a full set. Hits on new lines of other sets, and a hit that
  // joins a line of another set, must get their verdicts while it still waits.
  task automatic other_sets(int column, int row);
    hit_t holding [$];
    hit_t holder;
    hit_t first_join;
    hit_t second_join;
    hit_t others [2];

    u_l1.configure(100, 100, 4, 10, 0);
    fill_set(column, row, holding);
    first_join = line_hit(4, column + 1, row);
    u_l1.hold(line_of_hit(first_join));
    send(1, first_join);
    settle(30);
    holder = line_hit(4, column, row + 2);
    send(0, holder);
    settle(40);

    others[0] = new_line_hit(0);
    others[1] = new_line_hit(1);
    send_pair(others[0], others[1], "two hits on new lines of other sets");
    await_verdict(others[0], 400, "a lane 0 hit on another set while a holder waits");
    await_verdict(others[1], 400, "a lane 1 hit on another set while a holder waits");
    second_join = line_hit(4, column + 1, row);
    send(0, second_join);
    settle(40);
    u_l1.let_go(line_of_hit(first_join));
    await_verdict(second_join, 400, "a hit that joined a line of another set while a holder waits");
    if (!u_check.pending.exists(int'(holder.ray_id)))
      bench_error("starve: the holder had its verdict while both ways of its set were held");
    let_go_all(holding, 20);
    await_verdict(holder, 1000, "the holder of a full set");
    wait_idle(4000);
  endtask

  // Hits whose fills wait in the L1 hold all 16 entries, and a hit on a 17th line becomes the
  // holder. New lines then arrive on the other lane, one every four cycles. None may take the
  // entry that the first release frees, because the holder needs one, so the holder
  // allocates with that release.
  task automatic full_table(int row);
    hit_t holding [$];
    hit_t holder;
    longint released;
    int limit;

    u_l1.configure(100, 100, 4, 10, 0);
    for (int column = 0; column < 16; column++) begin
      holding.push_back(line_hit(4, column, row));
      u_l1.hold(line_of_hit(holding[$]));
      send(column % 2, holding[$]);
    end
    settle(30);
    holder = line_hit(4, 16, row);
    send(0, holder);
    settle(40);

    limit = waiting_limit;
    waiting_limit = 64;
    u_send1.offer_percent = 25;
    traffic_on = 1;
    fork
      while (traffic_on)
        limited_feed(1, new_line_hit(1));
      begin
        repeat (40)
          @(posedge clk);
        u_l1.let_go(line_of_hit(holding[0]));
        released = u_check.cycle;
        while (u_check.pending.exists(int'(holder.ray_id)) && u_check.cycle < released + 300)
          @(posedge clk);
        if (u_check.pending.exists(int'(holder.ray_id)))
          bench_error("starve: the holder of a full table had no verdict 300 cycles after the first fill was let go, while new lines arrived");
        else
          $display("starve: the holder of a full table had its verdict %0d cycles after the first fill was let go",
                   u_check.cycle - released);
        void'(holding.pop_front());
        let_go_all(holding, 20);
        traffic_on = 0;
      end
    join
    set_offer(100);
    waiting_limit = limit;
    wait_idle(40000);
  endtask

  // Lane 0 parks hits until its 64 replay slots are taken: 16 hold every entry with their
  // fills held, and the rest wait on new lines of other sets. Lane 1 meanwhile runs cached
  // hits at full rate within 18 cycles, since it has slots of its own. Then the fills go.
  task automatic slots_full(int row);
    hit_t holding [$];
    int stalled;
    int waited;
    longint first;

    u_l1.configure(100, 100, 4, 10, 0);
    for (int k = 0; k < 4; k++) begin
      holding.push_back(bank_hit(1, 232 + k, row));
      send(1, holding[$]);
      await_verdict(holding[$], 400, "a hit that loads a line for lane 1");
    end
    holding.delete();
    for (int k = 0; k < 16; k++) begin
      holding.push_back(line_hit(4, 50 + k, row));
      u_l1.hold(line_of_hit(holding[k]));
    end

    fork
      begin
        foreach (holding[k])
          feed(0, holding[k]);
        for (int k = 0; k < 56; k++)
          feed(0, line_hit(4, 66 + k, row));
      end
      begin
        stalled = 0;
        waited = 0;
        while (stalled < 100) begin
          @(posedge clk);
          waited++;
          stalled = u_send0.depth() > 0 && u_send0.credits == 0 ? stalled + 1 : 0;
          if (waited > 4000) begin
            bench_error("starve: lane 0 never ran out of replay slots");
            break;
          end
        end

        first = u_check.cycle + 50;
        u_check.start_window(first, first + 500, 1);
        for (int k = 0; k < 600; k++)
          feed(1, bank_hit(1, 232 + below(4), row));
        while (u_send1.depth() > 0)
          @(posedge clk);
        repeat (40)
          @(posedge clk);
        u_check.stop_window();
        $display("starve: lane 1 had %0d verdicts in 500 cycles, at most %0d cycles each, with lane 0 out of slots",
                 u_check.lane_window_verdicts[1], u_check.measured_worst);
        if (u_check.lane_window_verdicts[1] < 495)
          bench_error($sformatf("starve: lane 1 had %0d verdicts in 500 cycles while lane 0 was out of slots",
                 u_check.lane_window_verdicts[1]));
        let_go_all(holding, 40);
      end
    join
    wait_idle(40000);
  endtask

  // A hit joins lines B and D of one set in the cycle in which the last other hit on B is done,
  // and D's fill lands in that cycle too. It must get its verdict, and neither line may be
  // requested twice. A first case without the joining hit times the release and the fill,
  // and the join and the fill then move over seven cycles each around that point.
  task automatic join_fill_release(int first_column);
    hit_t on_b;
    hit_t on_d;
    hit_t joining;
    logic [22:0] line_b;
    logic [22:0] line_d;
    int column;
    int release_at;
    int fill_at;
    int join_offset;
    int fill_offset;
    int aligned;
    longint start;
    longint release_cycle;

    u_l1.configure(100, 100, 4, 4, 0);
    track_verdicts = 1;
    column = first_column;
    aligned = 0;
    for (int step = -1; step < 49; step++) begin
      on_b = line_hit(3, column, 4);
      on_d = line_hit(3, column, 5);
      joining = vertical_hit(3, column, 5);
      line_b = line_of_hit(on_b);
      line_d = line_of_hit(on_d);
      column++;
      u_l1.hold(line_b);
      u_l1.hold(line_d);
      send(1, on_b);
      settle(30);
      send(1, on_d);
      settle(30);

      start = port_cycle;
      u_l1.let_go(line_b);
      if (step < 0) begin
        await_verdict(on_b, 400, "a hit on line B");
        release_at = int'(verdict_in[int'(on_b.ray_id)] - 3 - start);
        start = port_cycle;
        u_l1.let_go(line_d);
        await_verdict(on_d, 400, "a hit on line D");
        fill_at = int'(filled_in[line_d] - start);
        $display("starve: B's last release %0d cycles after its fill is let go, D's fill on the pins %0d cycles after",
                 release_at, fill_at);
      end else begin
        join_offset = release_at - 14 + step / 7 - 3;
        fill_offset = release_at - 4 - fill_at + step % 7 - 3;
        fork
          begin
            repeat (join_offset)
              @(posedge clk);
            send(0, joining);
          end
          begin
            repeat (fill_offset)
              @(posedge clk);
            u_l1.let_go(line_d);
          end
        join
        await_verdict(joining, 400, "a hit that joins in the cycle of a fill and a release");
        await_verdict(on_d, 400, "a hit on line D");
        release_cycle = verdict_in[int'(on_b.ray_id)] - 3;
        if (sent_in[int'(joining.ray_id)] + 13 == release_cycle && filled_in[line_d] + 4 == release_cycle)
          aligned++;
        if (requests_of[line_b] != 1 || requests_of[line_d] != 1)
          bench_error($sformatf("starve: lines B and D requested %0d and %0d times around a join in the cycle of a fill and a release",
                 requests_of[line_b], requests_of[line_d]));
      end
      wait_idle(4000);
    end
    track_verdicts = 0;
    $display("starve: %0d of 49 cases put the join at A13, the fill's F2 and the last release in one cycle", aligned);
    if (aligned == 0)
      bench_error("starve: no case put the join, the fill and the last release in one cycle");
  endtask

  // Distinct lines of a hit's footprint
  task automatic distinct_lines(hit_t hit, ref logic [22:0] lines [$]);
    footprint_t where;
    bit seen;

    where = footprint(hit, texture[hit.geom_id]);
    lines.delete();
    for (int t = 0; t < 4; t++) begin
      seen = 0;
      foreach (lines[k])
        if (lines[k] == where.line[t])
          seen = 1;
      if (!seen)
        lines.push_back(where.line[t]);
    end
  endtask

  // The table is held at a known number of free entries: two hits hold both ways of set 10
  // and each other held hit one entry of its own set, all with fills held in the L1. A holder
  // with one, two or four lines, some of them in set 10, fails and takes its record. A probe
  // on other sets then needs new_lines new entries. For three, one line of its 2 x 2 footprint
  // joins a held entry, and for none it only joins one. It may go on only if at least as many
  // entries as the holder has lines stay free after its new ones, which shows as its lines
  // being requested at once, or for a join as its verdict once the joined fill goes.
  task automatic reserve_case(int holder_lines, int new_lines, int free_entries, int row);
    hit_t holding [$];
    hit_t holder;
    hit_t probe;
    logic [22:0] lines [$];
    logic [22:0] joined;
    bit allowed;
    bit went_on;
    int requested;
    int waited;

    u_l1.configure(100, 100, 4, 10, 0);
    fill_set(10, row, holding);
    for (int k = 0; k < 14 - free_entries; k++) begin
      holding.push_back(k == 0 && new_lines == 3 ? line_hit(4, 40, row + 1) : line_hit(4, 20 + k, row));
      u_l1.hold(line_of_hit(holding[$]));
      send(k % 2, holding[$]);
    end
    for (waited = 0; u_l1.outstanding != 16 - free_entries && waited < 400; waited++)
      @(posedge clk);
    settle(20);
    if (u_l1.outstanding != 16 - free_entries) begin
      bench_error($sformatf("starve: %0d fills outstanding where %0d held entries were set up",
             u_l1.outstanding, 16 - free_entries));
      return;
    end

    // Holder
    case (holder_lines)
      1: holder = line_hit(4, 10, row + 2);
      2: holder = vertical_hit(4, 10, row + 3);
      default: holder = corner_hit(4, 10, row + 3);
    endcase
    distinct_lines(holder, lines);
    if (lines.size() != holder_lines)
      $fatal(1, "bench: the holder spans %0d lines, not %0d", lines.size(), holder_lines);
    send(0, holder);
    settle(40);
    if (!u_check.pending.exists(int'(holder.ray_id)) || u_l1.outstanding != 16 - free_entries)
      bench_error($sformatf("starve: the hit on a full set did not wait without entries (%0d fills outstanding)",
             u_l1.outstanding));

    // Probe
    case (new_lines)
      0: probe = line_hit(4, 20, row);
      1: probe = line_hit(4, 40, row + 2);
      2: probe = vertical_hit(4, 40, row + 2);
      default: probe = corner_hit(4, 41, row + 2);
    endcase
    joined = line_of_hit(holding[2]);
    distinct_lines(probe, lines);
    if (lines.size() != (new_lines == 0 ? 1 : new_lines == 3 ? 4 : new_lines))
      $fatal(1, "bench: the probe spans %0d lines for %0d new entries", lines.size(), new_lines);
    allowed = free_entries - new_lines >= holder_lines;
    send(1, probe);
    settle(60);
    requested = 0;
    foreach (lines[k])
      if (!(new_lines == 3 && lines[k] == joined) && requests_of.exists(lines[k]))
        requested++;
    if (new_lines == 0) begin
      u_l1.let_go(joined);
      for (waited = 0; u_check.pending.exists(int'(probe.ray_id)) && waited < 200; waited++)
        @(posedge clk);
      went_on = !u_check.pending.exists(int'(probe.ray_id));
    end else begin
      went_on = requested > 0;
      if (allowed && requested != new_lines)
        bench_error($sformatf("starve: a probe had %0d of its %0d new lines requested", requested, new_lines));
    end
    if (went_on && !allowed)
      bench_error($sformatf("starve: with %0d entries free and a holder of %0d lines, a hit needing %0d new entries went on",
             free_entries, holder_lines, new_lines));
    if (!went_on && allowed)
      bench_error($sformatf("starve: with %0d entries free and a holder of %0d lines, a hit needing %0d new entries was held back",
             free_entries, holder_lines, new_lines));

    let_go_all(holding, 4);
    await_verdict(holder, 2000, "a holder of a full set");
    await_verdict(probe, 2000, "a hit on other sets while a holder waits");
    wait_idle(4000);
  endtask

  // Each pair of holder lines and new entries, at one entry too few and at exactly enough
  task automatic holder_reserve(int first_row);
    int row;
    int pairs [8][2] = '{'{1, 0}, '{1, 1}, '{2, 1}, '{2, 2}, '{4, 1}, '{4, 2}, '{4, 3}, '{4, 4}};

    row = first_row;
    foreach (pairs[p]) begin
      for (int extra = 0; extra < 2; extra++) begin
        reserve_case(pairs[p][0], pairs[p][1], pairs[p][0] + pairs[p][1] - 1 + extra, row);
        row += 4;
      end
    end
    $display("starve: the holder's reserve held in 16 cases, from 0 to 8 entries free");
  endtask

  // Both lanes miss at A13 in one cycle and one hit is the priority holder, which must
  // allocate first (plan, rule 3 of the decision in cycle 13). A holder on one lane waits for a
  // way of a full set. One of the set's fills goes, and a hit on a new line of another set is
  // sent on the other lane at each offset from then, so that at some offset it meets the
  // holder's replay at A13. The holder's line must be requested as early at every offset,
  // because a holder that lost the contest would replay once more first.
  task automatic holder_first(int lane, int first_column, int row, int first_offset, int offsets);
    hit_t holding [$];
    hit_t holder;
    hit_t other;
    longint released;
    int holder_delay [$];
    int other_delay [$];
    int earliest;
    int latest;
    int overtaken;
    int behind;
    string seen;

    u_l1.configure(100, 100, 4, 4, 0);
    for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
      holding.delete();
      fill_set(first_column + offset, row, holding);
      holder = bank_hit(lane, first_column + offset, row + 2);
      other = bank_hit(1 - lane, first_column + offset + 128, row + 3);
      send(lane, holder);
      settle(40);
      u_l1.let_go(line_of_hit(holding[0]));
      released = u_check.cycle;
      repeat (offset)
        @(posedge clk);
      send(1 - lane, other);
      await_verdict(holder, 1000, "the holder of a full set");
      await_verdict(other, 1000, "a hit on another set beside the holder");
      u_l1.let_go(line_of_hit(holding[1]));
      wait_idle(4000);
      holder_delay.push_back(int'(requested_in[line_of_hit(holder)] - released));
      other_delay.push_back(int'(requested_in[line_of_hit(other)] - released));
    end

    earliest = holder_delay.min()[0];
    latest = holder_delay.max()[0];
    overtaken = 0;
    behind = 0;
    seen = "";
    foreach (holder_delay[k]) begin
      overtaken += other_delay[k] < holder_delay[k];
      behind += other_delay[k] > holder_delay[k];
      seen = {seen, $sformatf(" %0d/%0d", holder_delay[k], other_delay[k])};
    end
    $display("starve: holder on lane %0d, its line and the other lane's requested this many cycles after the fill went:%s",
             lane, seen);
    if (latest > earliest + 6)
      bench_error($sformatf("starve: the holder on lane %0d had its line requested %0d to %0d cycles after the fill, so it lost a contest at A13 to the other lane",
             lane, earliest, latest));
    if (overtaken == 0 || behind == 0)
      bench_error($sformatf("starve: the other lane's line was requested before the holder's at %0d offsets and after it at %0d, so no offset met the holder's replay",
             overtaken, behind));
  endtask

  task automatic run_starve();
    bring_up();
    write_texture(3, make_descriptor(23'h020000, 11, 6, 0, 0));
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    set_offer(100);
    joined_set(100, 4, 8000);
    overtaken(0, 40, 200);
    overtaken(1, 44, 44);
    lane_turns(8);
    both_fail(20, 700);
    other_sets(30, 750);
    full_table(800);
    join_fill_release(0);
    slots_full(820);
    holder_reserve(940);
    holder_first(0, 300, 1008, 8, 32);
    holder_first(1, 360, 1012, 8, 32);
    check_credits();
    read_check(8'd129);
  endtask

  // Miss throughput
  int new_lines [2] = '{0, 0};

  // A hit on a line that no hit has used before, in bank 0 for lane 0 and in bank 3 for lane 1.
  // Lane 0 takes sets 80 to BF (hex) of the 4096-wide texture and lane 1 sets C0 to FF, so
  // the warm lines of texture 0, in sets 00 to 7F, are never evicted.
  function automatic hit_t new_line_hit(int lane);
    int column;
    int row;

    column = 128 + 64 * lane + new_lines[lane] % 64;
    row = new_lines[lane] / 64;
    new_lines[lane]++;
    return bank_hit(lane, column, row);
  endfunction

  // A hit inside line (column, row) of the 4096-wide texture, whose set is the column's low
  // eight bits, in bank 0 for lane 0 and in bank 3 for lane 1
  function automatic hit_t bank_hit(int lane, int column, int row);
    hit_t hit;
    footprint_t where;

    for (int attempt = 0; attempt < 400; attempt++) begin
      hit = hit_near(4, 256 * (8 * column + (lane == 0 ? 2 : 6)), 256 * (4 * row + (lane == 0 ? 1 : 3)), 300, 100, 0);
      where = footprint(hit, texture[4]);
      if (where.bank_mask == (lane == 0 ? 4'b0001 : 4'b1000))
        return hit;
    end
    $fatal(1, "bench: no footprint in one bank found for lane %0d", lane);
    return hit;
  endfunction

  // Warm hits at full rate, of which exactly permille per 1,000 go to a new line
  task automatic miss_traffic(int lane, int permille);
    int level;

    level = 0;
    while (traffic_on) begin
      level += permille;
      if (level >= 1000) begin
        level -= 1000;
        feed(lane, new_line_hit(lane));
      end else begin
        feed(lane, workload_hit(lane));
      end
    end
  endtask

  // Verdicts per 1,000 cycles against the most that the ports, the entries and the banks
  // allow, with a share p of hits on new lines and an L1 latency of L cycles:
  //   both lanes at one hit per cycle                      2000
  //   16 entries, each held for at least T = L + 22        16 / (p * T) * 1000
  //   two bank cycles per fill, and a replay of each miss  2000 / (1 + 5 * p)
  // The hits of the window keep the traffic on until the last of them has its verdict, so
  // that the longest wait is measured under the same load. The run has no pass mark for the
  // rate, and fails only if a hit of the window never gets its verdict.
  task automatic miss_phase(int percent, int latency, int cycles);
    longint first;
    longint outstanding_sum;
    int requests;
    int rate;
    int bound;
    int hold_cycles;
    int by_entries;
    int by_banks;
    int tail;

    u_l1.configure(100, 100, latency, latency, 0);
    set_offer(100);
    traffic_on = 1;
    tail = 0;
    fork
      miss_traffic(0, 10 * percent);
      miss_traffic(1, 10 * percent);

      // At 10% the waiting hits build up for about 3,000 cycles before the rate settles
      begin
        repeat (3000)
          @(posedge clk);
        requests = u_l1.requests;
        outstanding_sum = 0;
        first = u_check.cycle;
        u_check.start_window(first, first + cycles, 0);
        repeat (cycles) begin
          @(posedge clk);
          outstanding_sum += u_l1.outstanding;
        end
        requests = u_l1.requests - requests;
        while (u_check.window_pending() > 0 && tail < 40000) begin
          @(posedge clk);
          tail++;
        end
        traffic_on = 0;
      end
    join
    if (tail >= 40000) begin
      bench_error($sformatf("misses: %0d hits of the window still wait 40000 cycles after it, under the same traffic",
             u_check.window_pending()));
      u_check.report_missing(8);
    end
    wait_idle(40000);
    u_check.stop_window();

    rate = int'(longint'(u_check.window_verdicts) * 1000 / cycles);
    hold_cycles = latency + 22;
    by_entries = 16 * 1000 * 100 / (percent * hold_cycles);
    by_banks = 2000 * 1000 / (1000 + 50 * percent);
    bound = 2000;
    if (by_entries < bound)
      bound = by_entries;
    if (by_banks < bound)
      bound = by_banks;
    $display("misses: %0d%% of hits on new lines, L1 latency %0d: %0d verdicts per 1,000 cycles, bound %0d (16 entries held %0d cycles %0d, fills and replays %0d), %0d requests for %0d verdicts, %0d.%0d requests outstanding on average",
             percent, latency, rate, bound, hold_cycles, by_entries, by_banks, requests, u_check.window_verdicts,
             outstanding_sum / cycles, (outstanding_sum * 10 / cycles) % 10);
    $display("misses: the longest wait of a hit of the window was %0d cycles, the last verdict %0d cycles after the window",
             u_check.window_longest_wait, tail);
    $display("FIGURE miss%0d_verdicts_per_kcycle %0d", percent, rate);
    $display("FIGURE miss%0d_bound_per_kcycle %0d", percent, bound);
    $display("FIGURE miss%0d_longest_wait_cycles %0d", percent, u_check.window_longest_wait);
  endtask

  task automatic run_misses();
    int latency;

    latency = 100;
    void'($value$plusargs("l1_latency=%d", latency));
    bring_up();
    write_texture(0, make_descriptor(23'h000100, 6, 6, 0, 0));
    write_texture(4, make_descriptor(23'h100000, 12, 12, 1, 1));
    write_seed();
    u_l1.configure(100, 100, 8, 24, 0);

    // Warm every line of texture 0
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 8; column++)
        feed((row + column) & 1, hit_near(0, 256 * (8 * column + 3) + 192, 256 * (4 * row + 1) + 192, 0, 0, 0));
    wait_idle(20000);

    miss_phase(2, latency, 8000);
    miss_phase(10, latency, 8000);
    miss_phase(30, latency, 8000);
    check_credits();
    read_check(8'd129);
  endtask

  // Watchdog
  initial begin
    real limit_us;

    limit_us = 1000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
    $finish;
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    random_state = mix({32'h7b6c_0000, seed_value});
    u_l1.reseed(seed_value);
    u_send0.reseed(seed_value);
    u_send1.reseed(seed_value);
    u_check.clk_period = period_ns;
    u_check.cfg_period = cfg_period_ns;
    scan_in = 16'(next_random());
    for (int g = 0; g < 128; g++) begin
      texture[g] = '0;
      texture_known[g] = 0;
    end
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random(seed_value % 2 == 1 ? 1 : 2);
      "cold": run_cold();
      "sets": run_sets();
      "registers": run_registers();
      "edges": run_edges();
      "resets": run_resets();
      "fills": run_fills();
      "drain": run_drain();
      "precision": run_precision();
      "starve": run_starve();
      "misses": run_misses();
      default: $fatal(1, "bench: unknown test %s", test_name);
    endcase

    $display("bench: %0d hits, %0d verdicts (%0d accepted, %0d with either outcome allowed), %0d dropped by resets",
             u_check.hits, u_check.verdicts, u_check.accepted, u_check.ambiguous, u_check.flushed);
    $display("bench: %0d miss requests, %0d fills (at most %0d with fill_valid held between them), %0d register accesses, longest latency %0d cycles",
             u_l1.requests, u_l1.fills, u_l1.longest_fill_run, accesses, u_check.worst_latency);
    $display("bench: the longest wait was ray_id %h on lane %0d, on the pins in cycle %0d",
             u_check.worst_ray, u_check.worst_lane, u_check.worst_cycle);
    $display("FIGURE cycles %0d", u_check.cycle);
    if (u_check.pending_count() != 0)
      bench_error($sformatf("%0d hits never got a verdict", u_check.pending_count()));
    if (belfry_model::error_count == 0) begin
      passed = 1;
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", belfry_model::error_count);
    end
    $finish;
  end

  final
    if (!passed && belfry_model::error_count == 0)
      $display("BENCH FAIL: the run ended before its checks finished");

endmodule
