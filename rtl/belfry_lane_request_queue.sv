// Request queue ahead of the cache: a ring of entries with a bypass from the
// input, so an input that finds the queue empty is offered in the cycle it
// arrives. Every input is written at the tail, taken or not, so the cache's
// grant only moves the pointers and chooses the next head's key. The key (the
// bank mask and each bank's set) is what arbitration compares, and the key of
// the head is kept in its own register to keep the grant loop short.
module belfry_lane_request_queue
  import belfry_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 10,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               scan_en,

  // Input, with a mask of zero when not valid
  input  logic                               in_valid,
  input  logic [BANKS-1:0]                   in_mask,
  input  logic [BANKS-1:0][SET_BITS-1:0]     in_set,
  input  logic [WIDTH-1:0]                   in_data,

  // Head, with a mask of zero when not valid
  input  logic                               take,
  output logic                               out_valid,
  output logic [BANKS-1:0]                   out_mask,
  output logic [BANKS-1:0][SET_BITS-1:0]     out_set,
  output logic [WIDTH-1:0]                   out_data,
  output logic [COUNT_BITS-1:0]              count
);

  localparam int KEY_BITS = BANKS + BANKS * SET_BITS;

  logic [DEPTH-1:0][KEY_BITS-1:0] entry_key;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] head_after;
  logic [DEPTH-1:0] tail_after;
  logic occupied;
  logic single;
  logic several;
  logic [KEY_BITS-1:0] in_key;
  logic [KEY_BITS-1:0] head_key;
  logic [KEY_BITS-1:0] second_key;
  logic [KEY_BITS-1:0] key_taken;
  logic [KEY_BITS-1:0] key_kept;
  logic [WIDTH-1:0] head_data;
  logic occupied_taken;
  logic occupied_kept;
  logic [COUNT_BITS-1:0] count_taken;
  logic [COUNT_BITS-1:0] count_kept;

  assign in_key = {in_mask, in_set};
  assign head_after = {head[DEPTH-2:0], head[DEPTH-1]};
  assign tail_after = {tail[DEPTH-2:0], tail[DEPTH-1]};

  // Entries, written at the tail
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    belfry_lane_register #(
      .WIDTH(KEY_BITS + WIDTH)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (in_valid & tail[index]),
      .d      ({in_key, in_data}),
      .q      ({entry_key[index], entry_data[index]})
    );
  end

  // Head word and the key behind it
  always_comb begin
    head_data = '0;
    second_key = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry_data[index] & {WIDTH{head[index]}});
      second_key = second_key | (entry_key[index] & {KEY_BITS{head_after[index]}});
    end
  end

  assign out_valid = in_valid | occupied;
  assign {out_mask, out_set} = occupied ? head_key : in_key;
  assign out_data = occupied ? head_data : in_data;

  // Next head key, both cases prepared ahead of the take
  assign single = count == COUNT_BITS'(1);
  assign several = occupied & ~single;
  assign key_taken = several ? second_key : in_key;
  assign key_kept = occupied ? head_key : in_key;

  always_ff @(posedge clk) begin
    head_key <= take ? key_taken : key_kept;
  end

  // Pointers and occupancy
  // A take of an empty queue takes the input, whose entry is then dropped by
  // moving the head past it.
  assign occupied_taken = occupied & (~single | in_valid);
  assign occupied_kept = occupied | in_valid;
  assign count_taken = count + COUNT_BITS'(in_valid) - COUNT_BITS'(1);
  assign count_kept = count + COUNT_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      occupied <= 1'b0;
      count <= '0;
    end else begin
      if (take) begin
        head <= head_after;
        occupied <= occupied_taken;
        count <= count_taken;
      end else begin
        occupied <= occupied_kept;
        count <= count_kept;
      end
      if (in_valid) begin
        tail <= tail_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!take || out_valid);
      assert (!(in_valid && !take && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
