// Cycle-9 arbitration of the four banks. The tag clear comes first, then a fill, which
// reads its set's tag word (F1), leaves the next cycle to the lanes and writes tag and data
// in the cycle after (F2). Two lanes share the banks when every bank that both need is
// read at the same set for both, since one read returns the tag word and both ways and
// each lane compares its own tag. Otherwise the lane holding priority is served and
// priority passes to the other lane.
module belfry_bank_arbiter
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic clear_write,
  input  logic fl_req,
  input  logic [1:0] rq_valid,
  input  logic [1:0][BANKS-1:0] rq_mask,
  input  logic [1:0][BANKS-1:0][SET_BITS-1:0] rq_set,
  output logic [1:0] rq_grant,
  output logic [BANKS-1:0] bank_request,
  output logic [BANKS-1:0] bank_lookup,
  output logic [BANKS-1:0] bank_from_lane0,
  output logic phase_busy,
  output logic fill_read,
  output logic fill_write,
  output logic cache_idle
);

  logic fill_gap;
  logic priority_lane1;
  logic [1:0][BANKS-1:0] need;
  logic [BANKS-1:0] same_set;
  logic conflict;

  // Fill phases
  assign fill_read = fl_req & ~fill_gap & ~fill_write & ~clear_write;
  assign phase_busy = clear_write | fill_read | fill_write;
  assign cache_idle = ~fill_gap & ~fill_write;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_gap <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      fill_gap <= fill_read;
      fill_write <= fill_gap;
    end
  end

  // Lane conflicts
  // The lanes clear their masks when they have no request, so the masks alone say what
  // they need.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      same_set[bank] = rq_set[0][bank] == rq_set[1][bank];
    end
    need = rq_mask;
    conflict = |(need[0] & need[1] & ~same_set);
  end

  // Grants
  assign rq_grant[0] = ~phase_busy & rq_valid[0] & (~conflict | ~priority_lane1);
  assign rq_grant[1] = ~phase_busy & rq_valid[1] & (~conflict | priority_lane1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      priority_lane1 <= 1'b0;
    end else if (~phase_busy & conflict) begin
      priority_lane1 <= ~priority_lane1;
    end
  end

  // Bank reads
  // A bank is read for every lane that asks, granted or not, which keeps the grant off
  // the bank registers' paths. A losing lane's read is never used.
  assign bank_request = need[0] | need[1];
  assign bank_lookup = {BANKS{~phase_busy}} & bank_request;
  assign bank_from_lane0 = need[0] & ~(need[1] & {BANKS{priority_lane1}});

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) rq_valid[lane] | ~|rq_mask[lane]);
  end

endmodule
