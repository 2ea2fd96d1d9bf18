// Miss table entries: one line each, with its way, fill state and reference count
module belfry_miss_table
  import belfry_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,
  input  logic [ENTRIES-1:0]                create,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] create_line,
  input  logic [ENTRIES-1:0]                create_way,
  input  logic [ENTRIES-1:0]                create_present,
  input  logic [ENTRIES-1:0]                joins,
  input  logic                              commit,
  input  logic [LANES-1:0][ENTRIES-1:0]     leaves,
  input  logic [ENTRIES-1:0]                frees,
  input  logic                              fill_done,
  input  logic [ENTRY_BITS-1:0]             fill_entry,
  input  logic                              request_done,
  input  logic [ENTRY_BITS-1:0]             request_entry,
  output logic [ENTRIES-1:0]                entry_valid,
  output logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  output logic [ENTRIES-1:0]                entry_way,
  output logic [ENTRIES-1:0]                entry_filled,
  output logic [ENTRIES-1:0]                entry_requested,
  output logic [ENTRIES-1:0][7:0]           entry_references
);

  // A new entry and a join reach the registers one cycle late, and what the table shows
  // includes them, so the decision in the next cycle sees them without waiting for its own.
  // They come as candidates beside the decision's commit, which is applied here.
  logic [3:0]              committed;
  logic [ENTRIES-1:0]      offered;
  logic [ENTRIES-1:0]      offered_join;
  logic [ENTRIES-1:0]      created;
  logic [ENTRIES-1:0]      created_present;
  logic [ENTRIES-1:0]      pending_join;
  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      filled;
  logic [ENTRIES-1:0]      requested;
  logic [ENTRIES-1:0][7:0] counted;

  // One copy of the commit for every four entries, as it is read all over the table early
  // in the cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      committed <= '0;
    end else begin
      committed <= {4{commit}};
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic       gated_clk;
    logic       filling;
    logic       requesting;
    logic [7:0] next_references;
    logic [LINE_BITS-1:0] stored_line;
    logic       stored_way;

    assign filling = fill_done & (fill_entry == ENTRY_BITS'(index));
    assign requesting = request_done & (request_entry == ENTRY_BITS'(index));

    assign created[index] = committed[index / 4] & offered[index];
    assign pending_join[index] = committed[index / 4] & offered_join[index];
    assign entry_valid[index] = valid[index] | created[index];
    assign entry_filled[index] = created[index] ? created_present[index] : filled[index];
    assign entry_requested[index] = created[index] ? created_present[index] : requested[index];
    assign entry_references[index] = created[index] ? 8'd1 : counted[index] + 8'(pending_join[index]);
    assign next_references = entry_references[index] - 8'(leaves[0][index]) - 8'(leaves[1][index]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        offered[index] <= 1'b0;
        valid[index] <= 1'b0;
        filled[index] <= 1'b0;
        requested[index] <= 1'b0;
        counted[index] <= '0;
        offered_join[index] <= 1'b0;
      end else begin
        offered[index] <= create[index];
        offered_join[index] <= joins[index];
        valid[index] <= entry_valid[index] & ~frees[index];
        filled[index] <= entry_filled[index] | filling;
        requested[index] <= entry_requested[index] | requesting;
        counted[index] <= next_references;
      end
    end

    always_ff @(posedge clk) begin
      created_present[index] <= create_present[index];
    end

    // Line and way; a vacant entry loads in every cycle, which keeps the late create off the gate
    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (~entry_valid[index]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_line <= create_line[index];
      stored_way <= create_way[index];
    end

    assign entry_line[index] = stored_line;
    assign entry_way[index] = stored_way;

    // Checks
    // A create counts only with the commit. Without one, a lane whose A13 stage holds no hit
    // can give unknown creates in four-state simulation, from its stale line matches.
    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(commit && create[index] && entry_valid[index]));
        assert (!(commit && joins[index] && !entry_valid[index]));
        assert (!((leaves[0][index] || leaves[1][index]) && !entry_valid[index]));
        assert (!(entry_valid[index] && entry_references[index] < 8'(leaves[0][index]) + 8'(leaves[1][index])));
        assert (frees[index] == (entry_valid[index] && next_references == '0));
        assert (!(commit && frees[index] && joins[index]));
        assert (!(filling && !(entry_valid[index] && entry_requested[index] && !entry_filled[index])));
        assert (!(requesting && !(entry_valid[index] && !entry_requested[index])));
      end
    end
  end

endmodule
