// One cache bank: a tag macro holding both ways' 16-bit tags of a set and one data macro
// per way. The cycle-9 decision is registered beside the macro pins (A9), the macros read
// at the end of cycle 10 and their words are registered at A11. In cycle 12 each lane's
// tag is compared with both ways and the hit way's word is returned.
module belfry_bank
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic request,
  input  logic lookup,
  input  logic from_lane0,
  input  logic [1:0][SET_BITS-1:0] lane_set,
  input  logic [1:0][TAG_BITS-1:0] lane_tag,
  input  logic phase_busy,
  input  logic [SET_BITS-1:0] phase_set,
  input  logic fill_read,
  input  logic fill_write,
  input  logic clear_write,
  input  logic fill_way,
  input  logic [TAG_BITS-1:0] fill_tag,
  input  logic [63:0] fill_word,
  input  logic set_filled_last,
  output logic [1:0][63:0] ret_word,
  output logic [1:0] ret_hit,
  output logic [1:0] ret_way,
  output logic ret_fill_way,
  output logic [SET_BITS-1:0] lookup_set
);

  logic a9_lookup;
  logic a9_tag_ce;
  logic a9_tag_we;
  logic [1:0] a9_data_ce;
  logic a9_data_we;
  logic a10_lookup;

  logic a9_clk;
  logic a9_write_clk;
  logic a10_clk;
  logic a11_tag_clk;
  logic a11_way0_clk;
  logic a11_way1_clk;

  logic [SET_BITS-1:0] a9_set;
  logic [1:0][TAG_BITS-1:0] a9_lane_tag;
  logic [31:0] a9_tag_wdata;
  logic [63:0] a9_data_wdata;
  logic [1:0][TAG_BITS-1:0] a10_lane_tag;
  logic [1:0][TAG_BITS-1:0] a11_lane_tag;
  logic [31:0] a11_tag_word;
  logic [63:0] a11_way0_word;
  logic [63:0] a11_way1_word;

  logic [31:0] tag_rdata;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;
  logic [31:0] fill_tag_word;
  logic [1:0][1:0] match;
  logic a11_filled_last;

  // Macro enables
  always_ff @(posedge clk) begin
    if (core_rst) begin
      a9_lookup <= 1'b0;
      a9_tag_ce <= 1'b0;
      a9_tag_we <= 1'b0;
      a9_data_ce <= '0;
      a9_data_we <= 1'b0;
      a10_lookup <= 1'b0;
    end else begin
      a9_lookup <= lookup;
      a9_tag_ce <= lookup | fill_read | fill_write | clear_write;
      a9_tag_we <= fill_write | clear_write;
      a9_data_ce[0] <= lookup | (fill_write & ~fill_way);
      a9_data_ce[1] <= lookup | (fill_write & fill_way);
      a9_data_we <= fill_write;
      a10_lookup <= a9_lookup;
    end
  end

  // Fill tag word
  // The tag macro has no write mask, so F2 writes back the word that F1 read. That word
  // is on the macro outputs during F2 and goes straight into the write register.
  assign fill_tag_word = fill_way ? {1'b1, fill_tag, tag_rdata[15:0]} : {tag_rdata[31:16], 1'b1, fill_tag};

  // A9 address and tags
  belfry_clock_gate u_gate_a9 (
    .clk(clk),
    .enable(request | phase_busy),
    .test_enable(scan_en),
    .gated_clk(a9_clk)
  );

  always_ff @(posedge a9_clk) begin
    if (phase_busy) begin
      a9_set <= phase_set;
    end else if (from_lane0) begin
      a9_set <= lane_set[0];
    end else begin
      a9_set <= lane_set[1];
    end
    a9_lane_tag <= lane_tag;
    a9_tag_wdata <= clear_write ? '0 : fill_tag_word;
  end

  // A9 fill word
  belfry_clock_gate u_gate_a9_write (
    .clk(clk),
    .enable(fill_write),
    .test_enable(scan_en),
    .gated_clk(a9_write_clk)
  );

  always_ff @(posedge a9_write_clk) begin
    a9_data_wdata <= fill_word;
  end

  // Macros
  belfry_sram_256x32 u_tag (
    .clk(clk),
    .scan_en(scan_en),
    .ce(a9_tag_ce),
    .we(a9_tag_we),
    .addr(a9_set),
    .wdata(a9_tag_wdata),
    .rdata(tag_rdata)
  );

  belfry_sram_256x64 u_data0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(a9_data_ce[0]),
    .we(a9_data_we),
    .addr(a9_set),
    .wdata(a9_data_wdata),
    .rdata(way0_rdata)
  );

  belfry_sram_256x64 u_data1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(a9_data_ce[1]),
    .we(a9_data_we),
    .addr(a9_set),
    .wdata(a9_data_wdata),
    .rdata(way1_rdata)
  );

  // A10 tags
  belfry_clock_gate u_gate_a10 (
    .clk(clk),
    .enable(a9_lookup),
    .test_enable(scan_en),
    .gated_clk(a10_clk)
  );

  always_ff @(posedge a10_clk) begin
    a10_lane_tag <= a9_lane_tag;
    lookup_set <= a9_set;
  end

  // A11 macro words
  belfry_clock_gate u_gate_a11_tag (
    .clk(clk),
    .enable(a10_lookup),
    .test_enable(scan_en),
    .gated_clk(a11_tag_clk)
  );

  always_ff @(posedge a11_tag_clk) begin
    a11_lane_tag <= a10_lane_tag;
    a11_tag_word <= tag_rdata;
    a11_filled_last <= set_filled_last;
  end

  belfry_clock_gate u_gate_a11_way0 (
    .clk(clk),
    .enable(a10_lookup),
    .test_enable(scan_en),
    .gated_clk(a11_way0_clk)
  );

  always_ff @(posedge a11_way0_clk) begin
    a11_way0_word <= way0_rdata;
  end

  belfry_clock_gate u_gate_a11_way1 (
    .clk(clk),
    .enable(a10_lookup),
    .test_enable(scan_en),
    .gated_clk(a11_way1_clk)
  );

  always_ff @(posedge a11_way1_clk) begin
    a11_way1_word <= way1_rdata;
  end

  // A12 compare and return
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      match[lane][0] = a11_tag_word[15] & (a11_tag_word[14:0] == a11_lane_tag[lane]);
      match[lane][1] = a11_tag_word[31] & (a11_tag_word[30:16] == a11_lane_tag[lane]);
      ret_hit[lane] = match[lane][0] | match[lane][1];
      ret_way[lane] = match[lane][1];
      ret_word[lane] = match[lane][1] ? a11_way1_word : a11_way0_word;
    end
  end

  // Way for a new line of the set when neither is reserved: an empty way, the lower one if
  // both are, and with both ways valid the one not filled last
  assign ret_fill_way = a11_tag_word[15] & ~(a11_tag_word[31] & a11_filled_last);

  // A set never holds one line in both ways.
  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !((match[lane][0] & match[lane][1]) === 1'b1));
  end

endmodule
