// Texel cache: arbitration, four banks, fill sequencing and tag clear
module belfry_cache
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic [1:0] rq_valid,
  input  logic [1:0][BANKS-1:0] rq_mask,
  input  logic [1:0][BANKS-1:0][LINE_BITS-1:0] rq_line,
  input  logic fl_req,
  input  logic [SET_BITS-1:0] fl_set,
  input  logic fl_way,
  input  logic [TAG_BITS-1:0] fl_tag,
  input  logic [BANKS*64-1:0] fl_data,
  input  logic clear_start,
  output logic [1:0] rq_grant,
  output logic [1:0][BANKS-1:0][63:0] ret_word,
  output logic [1:0][BANKS-1:0] ret_hit,
  output logic [1:0][BANKS-1:0] ret_way,
  output logic [1:0][BANKS-1:0] ret_fill_way,
  output logic fl_done,
  output logic clear_busy,
  output logic cache_idle
);

  logic [SET_BITS-1:0] clear_set;
  logic [BANKS-1:0] bank_request;
  logic [BANKS-1:0] bank_lookup;
  logic [BANKS-1:0] bank_from_lane0;
  logic phase_busy;
  logic fill_read;
  logic fill_write;
  logic [SET_BITS-1:0] phase_set;
  logic [BANKS-1:0][1:0][63:0] bank_word;
  logic [BANKS-1:0][1:0] bank_hit;
  logic [BANKS-1:0][1:0] bank_way;
  logic [BANKS-1:0] bank_fill_way;
  logic [BANKS-1:0][SET_BITS-1:0] bank_lookup_set;
  logic [BANKS-1:0] bank_filled_last;
  logic [1:0][BANKS-1:0][SET_BITS-1:0] rq_set;
  logic [1:0][BANKS-1:0][TAG_BITS-1:0] rq_tag;

  // Set and tag of each lane's line in each bank
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rq_set[lane][bank] = rq_line[lane][bank][SET_BITS-1:0];
        rq_tag[lane][bank] = rq_line[lane][bank][LINE_BITS-1:SET_BITS];
      end
    end
  end

  // Tag clear
  belfry_tag_clear u_clear (
    .clk(clk),
    .core_rst(core_rst),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .clear_set(clear_set)
  );

  // Arbitration
  belfry_bank_arbiter u_arbiter (
    .clk(clk),
    .core_rst(core_rst),
    .clear_write(clear_busy),
    .fl_req(fl_req),
    .rq_valid(rq_valid),
    .rq_mask(rq_mask),
    .rq_set(rq_set),
    .rq_grant(rq_grant),
    .bank_request(bank_request),
    .bank_lookup(bank_lookup),
    .bank_from_lane0(bank_from_lane0),
    .phase_busy(phase_busy),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .cache_idle(cache_idle)
  );

  assign fl_done = fill_write;
  assign phase_set = clear_busy ? clear_set : fl_set;

  // Banks
  belfry_bank u_bank0 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(bank_request[0]),
    .lookup(bank_lookup[0]),
    .from_lane0(bank_from_lane0[0]),
    .lane_set({rq_set[1][0], rq_set[0][0]}),
    .lane_tag({rq_tag[1][0], rq_tag[0][0]}),
    .phase_busy(phase_busy),
    .phase_set(phase_set),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .clear_write(clear_busy),
    .fill_way(fl_way),
    .fill_tag(fl_tag),
    .fill_word(fl_data[63:0]),
    .set_filled_last(bank_filled_last[0]),
    .ret_word(bank_word[0]),
    .ret_hit(bank_hit[0]),
    .ret_way(bank_way[0]),
    .ret_fill_way(bank_fill_way[0]),
    .lookup_set(bank_lookup_set[0])
  );

  belfry_bank u_bank1 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(bank_request[1]),
    .lookup(bank_lookup[1]),
    .from_lane0(bank_from_lane0[1]),
    .lane_set({rq_set[1][1], rq_set[0][1]}),
    .lane_tag({rq_tag[1][1], rq_tag[0][1]}),
    .phase_busy(phase_busy),
    .phase_set(phase_set),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .clear_write(clear_busy),
    .fill_way(fl_way),
    .fill_tag(fl_tag),
    .fill_word(fl_data[127:64]),
    .set_filled_last(bank_filled_last[1]),
    .ret_word(bank_word[1]),
    .ret_hit(bank_hit[1]),
    .ret_way(bank_way[1]),
    .ret_fill_way(bank_fill_way[1]),
    .lookup_set(bank_lookup_set[1])
  );

  belfry_bank u_bank2 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(bank_request[2]),
    .lookup(bank_lookup[2]),
    .from_lane0(bank_from_lane0[2]),
    .lane_set({rq_set[1][2], rq_set[0][2]}),
    .lane_tag({rq_tag[1][2], rq_tag[0][2]}),
    .phase_busy(phase_busy),
    .phase_set(phase_set),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .clear_write(clear_busy),
    .fill_way(fl_way),
    .fill_tag(fl_tag),
    .fill_word(fl_data[191:128]),
    .set_filled_last(bank_filled_last[2]),
    .ret_word(bank_word[2]),
    .ret_hit(bank_hit[2]),
    .ret_way(bank_way[2]),
    .ret_fill_way(bank_fill_way[2]),
    .lookup_set(bank_lookup_set[2])
  );

  belfry_bank u_bank3 (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(bank_request[3]),
    .lookup(bank_lookup[3]),
    .from_lane0(bank_from_lane0[3]),
    .lane_set({rq_set[1][3], rq_set[0][3]}),
    .lane_tag({rq_tag[1][3], rq_tag[0][3]}),
    .phase_busy(phase_busy),
    .phase_set(phase_set),
    .fill_read(fill_read),
    .fill_write(fill_write),
    .clear_write(clear_busy),
    .fill_way(fl_way),
    .fill_tag(fl_tag),
    .fill_word(fl_data[255:192]),
    .set_filled_last(bank_filled_last[3]),
    .ret_word(bank_word[3]),
    .ret_hit(bank_hit[3]),
    .ret_way(bank_way[3]),
    .ret_fill_way(bank_fill_way[3]),
    .lookup_set(bank_lookup_set[3])
  );

  // Way filled last in each set
  belfry_last_fill u_last_fill (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .fill_write(fill_write),
    .fill_set(phase_set),
    .fill_way(fl_way),
    .lookup_set(bank_lookup_set),
    .set_filled_last(bank_filled_last)
  );

  // Return to the lanes
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ret_word[lane][bank] = bank_word[bank][lane];
        ret_hit[lane][bank] = bank_hit[bank][lane];
        ret_way[lane][bank] = bank_way[bank][lane];
        ret_fill_way[lane][bank] = bank_fill_way[bank];
      end
    end
  end

  // Invalidates come only after a drain, so never during a fill.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(clear_start & ~cache_idle));

endmodule
