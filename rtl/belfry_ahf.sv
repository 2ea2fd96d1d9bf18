// BELFRY-AHF alpha-texture any-hit filter, top level
//
// Two hit lanes share the texel cache and the miss unit. The reset unit synchronizes both
// resets, and the register port loads descriptors and seed through a drain of the core.
// The scan chains are stitched in layout, so scan_out is tied low here.
module belfry_ahf
  import belfry_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cfg_clk,
  input  logic                          cfg_rst_n,

  // Hits and verdicts
  input  logic [LANES-1:0]              hit_valid,
  input  logic [LANES*HIT_BITS-1:0]     hit_data,
  output logic [LANES-1:0]              hit_credit,
  output logic [LANES-1:0]              verdict_valid,
  output logic [LANES*VERDICT_BITS-1:0] verdict_data,

  // Miss requests and fills
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [LINE_BITS-1:0]          miss_line,
  output logic [ENTRY_BITS-1:0]         miss_id,
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [ENTRY_BITS-1:0]         fill_id,
  input  logic [BANKS*64-1:0]           fill_data,

  // Register port
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_we,
  input  logic [7:0]                    reg_addr,
  input  logic [63:0]                   reg_wdata,
  output logic [63:0]                   reg_rdata,

  // Scan
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   scan_out
);

  // Resets
  logic core_close;
  logic core_rst;
  logic cfg_rst;
  logic core_rst_cfg;

  // Register port to the core
  logic drain;
  logic [31:0] seed;
  logic desc_we;
  logic desc_re;
  logic [6:0] desc_addr;
  logic [63:0] desc_wdata;
  logic [63:0] desc_rdata;
  logic clear_start;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] error_hit;

  // Lanes to the cache
  logic [LANES-1:0] rq_valid;
  logic [LANES-1:0][BANKS-1:0] rq_mask;
  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] rq_line;
  logic [LANES-1:0] rq_grant;
  logic [LANES-1:0][BANKS-1:0][63:0] ret_word;
  logic [LANES-1:0][BANKS-1:0] ret_hit;
  logic [LANES-1:0][BANKS-1:0] ret_way;
  logic [LANES-1:0][BANKS-1:0] ret_fill_way;
  logic clear_busy;
  logic cache_idle;

  // Lanes to the miss unit
  logic [LANES-1:0] a12_valid;
  logic [LANES-1:0][BANKS-1:0] a12_mask;
  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a12_line;
  logic [LANES-1:0] a13_valid;
  logic [LANES-1:0] a13_done;
  logic [LANES-1:0] a13_holds;
  logic [LANES-1:0][SLOT_BITS-1:0] a13_slot;
  logic [LANES-1:0][BANKS-1:0] a13_mask;
  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a13_line;
  logic [LANES-1:0][BANKS-1:0] a13_hit;
  logic [LANES-1:0][BANKS-1:0] a13_way;
  logic [LANES-1:0][BANKS-1:0] a13_fill_way;
  park_payload_t [LANES-1:0] a13_payload;
  logic [LANES-1:0] rp_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] rp_slot;
  logic [LANES-1:0] rp_holds;
  park_payload_t [LANES-1:0] rp_payload;
  logic [LANES-1:0] rp_take;
  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] slot_id;
  logic [LANES-1:0] slot_take;
  logic [LANES-1:0][4:0] park_count;
  logic miss_idle;
  logic error_fill;
  logic [7:0] parked_count;

  // Miss unit to the cache
  logic fl_req;
  logic [SET_BITS-1:0] fl_set;
  logic fl_way;
  logic [TAG_BITS-1:0] fl_tag;
  logic [BANKS*64-1:0] fl_data;
  logic fl_done;

  belfry_reset u_reset (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .core_close   (core_close),
    .core_rst     (core_rst),
    .cfg_rst      (cfg_rst),
    .core_rst_cfg (core_rst_cfg)
  );

  belfry_regs u_regs (
    .clk          (clk),
    .core_rst     (core_rst),
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .core_rst_cfg (core_rst_cfg),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .lane_idle    (lane_idle),
    .miss_idle    (miss_idle),
    .cache_idle   (cache_idle),
    .clear_busy   (clear_busy),
    .desc_rdata   (desc_rdata),
    .error_hit    (error_hit),
    .error_fill   (error_fill),
    .parked_count (parked_count),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .drain        (drain),
    .seed         (seed),
    .desc_we      (desc_we),
    .desc_re      (desc_re),
    .desc_addr    (desc_addr),
    .desc_wdata   (desc_wdata),
    .clear_start  (clear_start)
  );

  // Descriptor reads are served by lane 0 alone, since both lanes hold the same words.
  belfry_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_close    (core_close),
    .clear_busy    (clear_busy),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid[0]),
    .hit_data      (hit_data[HIT_BITS-1:0]),
    .hit_credit    (hit_credit[0]),
    .verdict_valid (verdict_valid[0]),
    .verdict_data  (verdict_data[VERDICT_BITS-1:0]),
    .error_hit     (error_hit[0]),
    .seed          (seed),
    .drain         (drain),
    .desc_we       (desc_we),
    .desc_re       (desc_re),
    .desc_addr     (desc_addr),
    .desc_wdata    (desc_wdata),
    .desc_rdata    (desc_rdata),
    .lane_idle     (lane_idle[0]),
    .rp_valid      (rp_valid[0]),
    .rp_slot       (rp_slot[0]),
    .rp_holds      (rp_holds[0]),
    .rp_payload    (rp_payload[0]),
    .rp_take       (rp_take[0]),
    .slot_valid    (slot_valid[0]),
    .slot_id       (slot_id[0]),
    .slot_take     (slot_take[0]),
    .park_count    (park_count[0]),
    .rq_valid      (rq_valid[0]),
    .rq_mask       (rq_mask[0]),
    .rq_line       (rq_line[0]),
    .rq_grant      (rq_grant[0]),
    .ret_word      (ret_word[0]),
    .ret_hit       (ret_hit[0]),
    .ret_way       (ret_way[0]),
    .ret_fill_way  (ret_fill_way[0]),
    .a12_valid     (a12_valid[0]),
    .a12_mask      (a12_mask[0]),
    .a12_line      (a12_line[0]),
    .a13_valid     (a13_valid[0]),
    .a13_done      (a13_done[0]),
    .a13_holds     (a13_holds[0]),
    .a13_slot      (a13_slot[0]),
    .a13_mask      (a13_mask[0]),
    .a13_line      (a13_line[0]),
    .a13_hit       (a13_hit[0]),
    .a13_way       (a13_way[0]),
    .a13_fill_way  (a13_fill_way[0]),
    .a13_payload   (a13_payload[0])
  );

  belfry_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_close    (core_close),
    .clear_busy    (clear_busy),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid[1]),
    .hit_data      (hit_data[2*HIT_BITS-1:HIT_BITS]),
    .hit_credit    (hit_credit[1]),
    .verdict_valid (verdict_valid[1]),
    .verdict_data  (verdict_data[2*VERDICT_BITS-1:VERDICT_BITS]),
    .error_hit     (error_hit[1]),
    .seed          (seed),
    .drain         (drain),
    .desc_we       (desc_we),
    .desc_re       (1'b0),
    .desc_addr     (desc_addr),
    .desc_wdata    (desc_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .desc_rdata    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lane_idle     (lane_idle[1]),
    .rp_valid      (rp_valid[1]),
    .rp_slot       (rp_slot[1]),
    .rp_holds      (rp_holds[1]),
    .rp_payload    (rp_payload[1]),
    .rp_take       (rp_take[1]),
    .slot_valid    (slot_valid[1]),
    .slot_id       (slot_id[1]),
    .slot_take     (slot_take[1]),
    .park_count    (park_count[1]),
    .rq_valid      (rq_valid[1]),
    .rq_mask       (rq_mask[1]),
    .rq_line       (rq_line[1]),
    .rq_grant      (rq_grant[1]),
    .ret_word      (ret_word[1]),
    .ret_hit       (ret_hit[1]),
    .ret_way       (ret_way[1]),
    .ret_fill_way  (ret_fill_way[1]),
    .a12_valid     (a12_valid[1]),
    .a12_mask      (a12_mask[1]),
    .a12_line      (a12_line[1]),
    .a13_valid     (a13_valid[1]),
    .a13_done      (a13_done[1]),
    .a13_holds     (a13_holds[1]),
    .a13_slot      (a13_slot[1]),
    .a13_mask      (a13_mask[1]),
    .a13_line      (a13_line[1]),
    .a13_hit       (a13_hit[1]),
    .a13_way       (a13_way[1]),
    .a13_fill_way  (a13_fill_way[1]),
    .a13_payload   (a13_payload[1])
  );

  belfry_cache u_cache (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_mask     (rq_mask),
    .rq_line     (rq_line),
    .fl_req      (fl_req),
    .fl_set      (fl_set),
    .fl_way      (fl_way),
    .fl_tag      (fl_tag),
    .fl_data     (fl_data),
    .clear_start (clear_start),
    .rq_grant    (rq_grant),
    .ret_word    (ret_word),
    .ret_hit     (ret_hit),
    .ret_way     (ret_way),
    .ret_fill_way(ret_fill_way),
    .fl_done     (fl_done),
    .clear_busy  (clear_busy),
    .cache_idle  (cache_idle)
  );

  belfry_miss u_miss (
    .clk          (clk),
    .core_rst     (core_rst),
    .core_close   (core_close),
    .clear_busy   (clear_busy),
    .scan_en      (scan_en),
    .a13_valid    (a13_valid),
    .a13_done     (a13_done),
    .a13_holds    (a13_holds),
    .a13_slot     (a13_slot),
    .a13_mask     (a13_mask),
    .a13_line     (a13_line),
    .a13_hit      (a13_hit),
    .a13_way      (a13_way),
    .a13_fill_way (a13_fill_way),
    .a13_payload  (a13_payload),
    .a12_valid    (a12_valid),
    .a12_mask     (a12_mask),
    .a12_line     (a12_line),
    .rp_take      (rp_take),
    .slot_take    (slot_take),
    .miss_ready   (miss_ready),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .fl_done      (fl_done),
    .rp_valid     (rp_valid),
    .rp_slot      (rp_slot),
    .rp_holds     (rp_holds),
    .rp_payload   (rp_payload),
    .slot_valid   (slot_valid),
    .slot_id      (slot_id),
    .park_count   (park_count),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .miss_id      (miss_id),
    .fill_ready   (fill_ready),
    .fl_req       (fl_req),
    .fl_set       (fl_set),
    .fl_way       (fl_way),
    .fl_tag       (fl_tag),
    .fl_data      (fl_data),
    .error_fill   (error_fill),
    .parked_count (parked_count),
    .miss_idle    (miss_idle)
  );

  assign scan_out = '0;

endmodule
