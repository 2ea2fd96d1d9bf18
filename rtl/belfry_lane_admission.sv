// Lane intake: the A0 register, the credit check, the hit queue and admission
// into A1. Admission is metered by two running counts kept in registers, the
// hits between A1 and the request queue's exit and the hits between A1 and
// A13, so that a hit admitted now always finds a request queue entry and a
// park queue entry later. Credits owed for admitted hits are returned one a
// cycle, starting with one for each hit queue entry after the tag clear.
module belfry_lane_admission
  import belfry_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                core_close,
  input  logic                clear_busy,
  input  logic                scan_en,

  // Hit channel
  input  logic                hit_valid,
  input  logic [HIT_BITS-1:0] hit_data,
  output logic                hit_credit,
  output logic                error_hit,

  // Candidates and their admission
  input  logic                drain,
  input  logic                rp_valid,
  input  logic                slot_valid,
  input  logic [4:0]          park_count,
  output logic [HIT_BITS-1:0] head_data,
  output logic                admit,
  output logic                admit_replay,
  output logic                admit_new,

  // Hits leaving the counted parts of the lane
  input  logic                front_leave,
  input  logic                done_leave,
  input  logic                park_leave,
  output logic                intake_idle
);

  logic a0_valid;
  logic [HIT_BITS-1:0] a0_data;
  logic [2:0] outstanding;
  logic credit_seen;
  logic accepted;
  logic head_valid;
  logic [2:0] queued;
  logic [3:0] front_count;
  logic [3:0] front_kept;
  logic [3:0] front_taken;
  logic [3:0] back_count;
  logic [4:0] park_total;
  logic room;
  logic open;
  logic drain_seen;
  logic drain_rise;
  logic [2:0] mark;
  logic [2:0] mark_now;
  logic [2:0] owed;
  logic credit_pulse;

  // A0
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a0_valid <= 1'b0;
    end else begin
      a0_valid <= hit_valid & ~core_close;
    end
  end

  belfry_lane_register #(
    .WIDTH(HIT_BITS)
  ) u_a0 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (hit_valid),
    .d      (hit_data),
    .q      (a0_data)
  );

  // Credit check
  // The sender holds a credit from the cycle after its pulse, and the hit of a cycle is checked
  // one cycle later, so a pulse counts only from the second cycle after it was on the pin.
  assign accepted = a0_valid & (outstanding != 3'd0);
  assign error_hit = a0_valid & (outstanding == 3'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_seen <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      credit_seen <= hit_credit;
      outstanding <= outstanding + 3'(credit_seen) - 3'(accepted);
    end
  end

  // Hit queue
  belfry_lane_queue #(
    .WIDTH(HIT_BITS),
    .DEPTH(HIT_QUEUE_DEPTH)
  ) u_hit_queue (
    .clk      (clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .in_valid (accepted),
    .in_data  (a0_data),
    .take     (admit_new),
    .out_valid(head_valid),
    .out_data (head_data),
    .count    (queued)
  );

  // Room ahead: request queue entries and park queue entries
  assign park_total = park_count + 5'(back_count);
  assign room = (front_count < 4'(REQUEST_QUEUE_DEPTH)) & ~park_total[4];
  assign open = ~core_close & ~clear_busy;

  // The cache's grant comes late in the cycle, so it only picks one of two
  // counts prepared without it
  assign front_kept = front_count + 4'(admit);
  assign front_taken = front_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      front_count <= 4'd0;
      back_count <= 4'd0;
    end else begin
      front_count <= front_leave ? front_taken : front_kept;
      back_count <= back_count + 4'(admit) - 4'(done_leave) - 4'(park_leave);
    end
  end

  // Drain mark: hits waiting when the drain starts still go ahead
  assign drain_rise = drain & ~drain_seen;
  assign mark_now = drain_rise ? 3'(accepted) + queued : mark;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_seen <= 1'b0;
      mark <= 3'd0;
    end else begin
      drain_seen <= drain;
      mark <= drain ? mark_now - 3'(admit_new) : 3'd0;
    end
  end

  // Admission, a replay first
  assign admit_replay = open & room & rp_valid;
  assign admit_new = open & room & ~rp_valid & head_valid & slot_valid & (~drain | drain_rise | (mark != 3'd0));
  assign admit = admit_replay | admit_new;

  // Credits
  assign credit_pulse = open & ((owed != 3'd0) | admit_new);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      owed <= 3'(HIT_QUEUE_DEPTH);
      hit_credit <= 1'b0;
    end else begin
      owed <= owed + 3'(admit_new) - 3'(credit_pulse);
      hit_credit <= credit_pulse;
    end
  end

  assign intake_idle = (back_count == 4'd0) & (mark_now == 3'd0);

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (front_count <= 4'(REQUEST_QUEUE_DEPTH));
      assert (!(admit_new && drain && mark_now == 3'd0));
    end
  end

endmodule
