// Line requests to the L1, lowest waiting entry first
module belfry_miss_request
  import belfry_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              core_close,
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  input  logic [ENTRIES-1:0]                entry_filled,
  input  logic [ENTRIES-1:0]                entry_requested,
  input  logic                              miss_ready,
  output logic                              miss_valid,
  output logic [LINE_BITS-1:0]              miss_line,
  output logic [ENTRY_BITS-1:0]             miss_id,
  output logic                              request_done
);

  logic [ENTRIES-1:0]    waiting;
  logic [ENTRIES-1:0]    lowest;
  logic                  found;
  logic [LINE_BITS-1:0]  next_line;
  logic [ENTRY_BITS-1:0] next_id;
  logic                  advance;

  // The entry on the pins is still unrequested until its transfer, so it is skipped
  always_comb begin
    waiting = entry_valid & ~entry_filled & ~entry_requested;
    if (miss_valid) begin
      waiting[miss_id] = 1'b0;
    end
    found = |waiting;
  end

  // One-hot pick of the lowest waiting entry, and its line and number by AND-OR
  always_comb begin
    next_line = '0;
    next_id = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      lowest[index] = waiting[index] & ~|(waiting & ENTRIES'((1 << index) - 1));
      if (lowest[index]) begin
        next_line = next_line | entry_line[index];
        next_id = next_id | ENTRY_BITS'(index);
      end
    end
  end

  assign request_done = miss_valid & miss_ready;
  assign advance = ~miss_valid | miss_ready;

  always_ff @(posedge clk) begin
    if (core_rst || core_close) begin
      miss_valid <= 1'b0;
    end else if (advance) begin
      miss_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      miss_id <= next_id;
      miss_line <= next_line;
    end
  end

endmodule
