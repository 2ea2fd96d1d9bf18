// One hit lane: intake and admission, the front end A1 to A8 with its
// descriptor macro, the request queue ahead of the cache, the lookup stages
// A9 to A12 and the filter A13 to A15. A hit that finds every texel in the
// cache leaves as a verdict 16 cycles after it arrived; one that misses leaves
// the lane at its A13 report and comes back later as a replay.
module belfry_lane
  import belfry_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            clk,
  input  logic                            core_rst,
  input  logic                            core_close,
  input  logic                            clear_busy,
  input  logic                            scan_en,

  // Hits and verdicts
  input  logic                            hit_valid,
  input  logic [HIT_BITS-1:0]             hit_data,
  output logic                            hit_credit,
  output logic                            verdict_valid,
  output logic [VERDICT_BITS-1:0]         verdict_data,
  output logic                            error_hit,

  // Register port
  input  logic [31:0]                     seed,
  input  logic                            drain,
  input  logic                            desc_we,
  input  logic                            desc_re,
  input  logic [6:0]                      desc_addr,
  input  logic [63:0]                     desc_wdata,
  output logic [63:0]                     desc_rdata,
  output logic                            lane_idle,

  // Replays and slots
  input  logic                            rp_valid,
  input  logic [SLOT_BITS-1:0]            rp_slot,
  input  logic                            rp_holds,
  input  park_payload_t                   rp_payload,
  output logic                            rp_take,
  input  logic                            slot_valid,
  input  logic [SLOT_BITS-1:0]            slot_id,
  output logic                            slot_take,
  input  logic [4:0]                      park_count,

  // Cache
  output logic                            rq_valid,
  output logic [BANKS-1:0]                rq_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] rq_line,
  input  logic                            rq_grant,
  input  logic [BANKS-1:0][63:0]          ret_word,
  input  logic [BANKS-1:0]                ret_hit,
  input  logic [BANKS-1:0]                ret_way,
  input  logic [BANKS-1:0]                ret_fill_way,

  // Report to the miss unit
  output logic                            a12_valid,
  output logic [BANKS-1:0]                a12_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] a12_line,
  output logic                            a13_valid,
  output logic                            a13_done,
  output logic                            a13_holds,
  output logic [SLOT_BITS-1:0]            a13_slot,
  output logic [BANKS-1:0]                a13_mask,
  output logic [BANKS-1:0][LINE_BITS-1:0] a13_line,
  output logic [BANKS-1:0]                a13_hit,
  output logic [BANKS-1:0]                a13_way,
  output logic [BANKS-1:0]                a13_fill_way,
  output park_payload_t                   a13_payload
);

  localparam int TAG_OF_LINE = LINE_BITS - SET_BITS;
  localparam int REQUEST_BITS = BANKS * TAG_OF_LINE + 4 * $bits(texel_select_t)
                                + $bits(park_payload_t) + SLOT_BITS + 1;

  logic [HIT_BITS-1:0] head_data;
  logic admit;
  logic admit_replay;
  logic admit_new;
  logic intake_idle;
  logic filter_leave;
  logic filter_busy;
  logic desc_read;
  logic [6:0] desc_read_addr;
  logic desc_port_access;
  logic desc_port_read;
  logic [63:0] desc_word;

  logic a8_valid;
  logic [BANKS-1:0] a8_mask;
  logic [BANKS-1:0][LINE_BITS-1:0] a8_line;
  texel_select_t [3:0] a8_texel;
  park_payload_t a8_payload;
  logic [SLOT_BITS-1:0] a8_slot;
  logic a8_holds;

  logic [BANKS-1:0][SET_BITS-1:0] a8_set;
  logic [BANKS-1:0][TAG_OF_LINE-1:0] a8_tag;
  logic [REQUEST_BITS-1:0] a8_request;
  logic [REQUEST_BITS-1:0] head_request;
  logic [BANKS-1:0][SET_BITS-1:0] head_set;
  logic [BANKS-1:0][TAG_OF_LINE-1:0] head_tag;
  logic [3:0] request_count;
  texel_select_t [3:0] head_texel;
  park_payload_t head_payload;
  logic [SLOT_BITS-1:0] head_slot;
  logic head_holds;

  logic [BANKS-1:0][63:0] a13_word;
  logic [3:0][3:0] a13_bank_pick;
  logic [3:0][7:0] a13_byte_pick;
  logic [3:0][16:0] a13_weight;

  // Intake and admission
  belfry_lane_admission u_admission (
    .clk         (clk),
    .core_rst    (core_rst),
    .core_close  (core_close),
    .clear_busy  (clear_busy),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_credit  (hit_credit),
    .error_hit   (error_hit),
    .drain       (drain),
    .rp_valid    (rp_valid),
    .slot_valid  (slot_valid),
    .park_count  (park_count),
    .head_data   (head_data),
    .admit       (admit),
    .admit_replay(admit_replay),
    .admit_new   (admit_new),
    .front_leave (rq_valid & rq_grant),
    .done_leave  (filter_leave),
    .park_leave  (a13_valid & ~a13_done),
    .intake_idle (intake_idle)
  );

  assign rp_take = admit_replay;
  assign slot_take = admit_new;

  // A1 to A8
  belfry_lane_front u_front (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .seed          (seed),
    .admit         (admit),
    .take_replay   (rp_valid),
    .hit_data      (head_data),
    .slot_id       (slot_id),
    .rp_slot       (rp_slot),
    .rp_holds      (rp_holds),
    .rp_payload    (rp_payload),
    .desc_read     (desc_read),
    .desc_read_addr(desc_read_addr),
    .desc_word     (desc_word),
    .desc_port_read(desc_port_read),
    .desc_rdata    (desc_rdata),
    .a8_valid      (a8_valid),
    .a8_mask       (a8_mask),
    .a8_line       (a8_line),
    .a8_texel      (a8_texel),
    .a8_payload    (a8_payload),
    .a8_slot       (a8_slot),
    .a8_holds      (a8_holds)
  );

  // Descriptor macro, shared with the register port while the core is drained
  assign desc_port_access = desc_we | desc_re;

  // Only lane 0 serves register reads
  if (LANE == 0) begin : g_port_read
    always_ff @(posedge clk) begin
      if (core_rst) begin
        desc_port_read <= 1'b0;
      end else begin
        desc_port_read <= desc_re;
      end
    end
  end else begin : g_no_port_read
    assign desc_port_read = 1'b0;
  end

  belfry_sram_128x64 u_desc (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (desc_read | desc_port_access),
    .we   (desc_we),
    .addr (desc_port_access ? desc_addr : desc_read_addr),
    .wdata(desc_wdata),
    .rdata(desc_word)
  );

  // Request queue, with each bank's set apart for arbitration
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_split
    assign a8_set[bank] = a8_line[bank][SET_BITS-1:0];
    assign a8_tag[bank] = a8_line[bank][LINE_BITS-1:SET_BITS];
    assign rq_line[bank] = {head_tag[bank], head_set[bank]};
  end

  assign a8_request = {a8_tag, a8_texel, a8_payload, a8_slot, a8_holds};

  belfry_lane_request_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(REQUEST_QUEUE_DEPTH)
  ) u_request_queue (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .in_valid (a8_valid),
    .in_mask  (a8_mask),
    .in_set   (a8_set),
    .in_data  (a8_request),
    .take     (rq_grant),
    .out_valid(rq_valid),
    .out_mask (rq_mask),
    .out_set  (head_set),
    .out_data (head_request),
    .count    (request_count)
  );

  assign {head_tag, head_texel, head_payload, head_slot, head_holds} = head_request;

  // A9 to A12
  belfry_lane_lookup u_lookup (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .offered        (rq_valid),
    .granted        (rq_valid & rq_grant),
    .request_mask   (rq_mask),
    .request_line   (rq_line),
    .request_texel  (head_texel),
    .request_payload(head_payload),
    .request_slot   (head_slot),
    .request_holds  (head_holds),
    .ret_word       (ret_word),
    .ret_hit        (ret_hit),
    .ret_way        (ret_way),
    .ret_fill_way   (ret_fill_way),
    .a12_valid      (a12_valid),
    .a12_mask       (a12_mask),
    .a12_line       (a12_line),
    .a13_valid      (a13_valid),
    .a13_done       (a13_done),
    .a13_holds      (a13_holds),
    .a13_slot       (a13_slot),
    .a13_mask       (a13_mask),
    .a13_line       (a13_line),
    .a13_hit        (a13_hit),
    .a13_way        (a13_way),
    .a13_fill_way   (a13_fill_way),
    .a13_payload    (a13_payload),
    .a13_word       (a13_word),
    .a13_bank_pick  (a13_bank_pick),
    .a13_byte_pick  (a13_byte_pick),
    .a13_weight     (a13_weight)
  );

  // A13 to A15
  belfry_lane_filter u_filter (
    .clk          (clk),
    .core_rst     (core_rst),
    .core_close   (core_close),
    .scan_en      (scan_en),
    .done         (a13_valid & a13_done),
    .word         (a13_word),
    .bank_pick    (a13_bank_pick),
    .byte_pick    (a13_byte_pick),
    .weight       (a13_weight),
    .payload      (a13_payload),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .leave        (filter_leave),
    .busy         (filter_busy)
  );

  assign lane_idle = intake_idle & ~filter_busy;

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!lane_idle || request_count == 4'd0);
      assert (!slot_valid || slot_id[SLOT_BITS-1] == LANE[0]);
    end
  end

endmodule
