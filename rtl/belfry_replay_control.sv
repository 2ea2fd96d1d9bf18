// Replay buffer control and slot table.
// The park queues write one hit a cycle into the buffer at its slot address, and the slot
// table then tracks it until it is ready: parked, not waiting for a wake, and every entry
// that it holds filled. Each lane keeps one ready slot as its candidate, chosen round-robin,
// and one candidate a cycle is read out into its lane's replay register.
module belfry_replay_control
  import belfry_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,
  input  logic [LANES-1:0]                    head_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0]     head_slot,
  input  park_payload_t [LANES-1:0]           head_payload,
  input  logic [LANES-1:0]                    head_holds,
  input  logic [LANES-1:0][ENTRIES-1:0]       head_wait,
  input  logic [LANES-1:0]                    head_retry,
  input  logic [LANES-1:0]                    head_leader,
  input  logic [LANES-1:0]                    head_woken,
  output logic [LANES-1:0]                    head_read,
  input  logic                                holder_valid,
  input  logic [SLOT_BITS-1:0]                holder_slot,
  input  logic                                wake_release,
  input  logic                                wake_clear,
  input  logic [ENTRIES-1:0]                  entry_filled,
  output logic                                buffer_we,
  output logic [SLOT_BITS-1:0]                buffer_waddr,
  output logic [127:0]                        buffer_wdata,
  output logic                                buffer_re,
  output logic [SLOT_BITS-1:0]                buffer_raddr,
  input  logic [127:0]                        buffer_rdata,
  input  logic [LANES-1:0]                    rp_take,
  output logic [LANES-1:0]                    rp_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0]     rp_slot,
  output logic [LANES-1:0]                    rp_holds,
  output park_payload_t [LANES-1:0]           rp_payload,
  output logic [7:0]                          parked_count
);

  localparam int WORD_BITS = $bits(park_payload_t) + 1;

  // Lowest set bit of eight; the top bit is never looked at, as it is the answer when the
  // seven below are clear
  function automatic logic [2:0] first_of_eight(input logic [6:0] bits);
    logic [2:0] half;
    logic       even;
    logic [2:0] index;

    index[2] = ~|bits[3:0];
    half = index[2] ? bits[6:4] : bits[2:0];
    index[1] = ~|half[1:0];
    even = index[1] ? half[2] : half[0];
    index[0] = ~even;
    return index;
  endfunction

  // Lowest set bit of 64, by groups of eight to keep the search shallow
  function automatic logic [6:0] first_of_64(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;

    for (int index = 0; index < 8; index++) begin
      group_any[index] = |bits[8*index +: 8];
      group_first[index] = first_of_eight(bits[8*index +: 7]);
    end
    group = first_of_eight(group_any[6:0]);
    return {|group_any, group, group_first[group]};
  endfunction

  // Buffer write from the park queues, alternating when both wait
  logic                 write_turn;
  logic                 write_lane;
  logic                 writing;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_retry_wait;

  assign writing = |head_valid;
  assign write_lane = &head_valid ? write_turn : head_valid[1];
  assign head_read[0] = head_valid[0] & ~write_lane;
  assign head_read[1] = head_valid[1] & write_lane;
  assign write_slot = head_slot[write_lane];
  assign write_retry_wait = head_retry[write_lane] & ~head_woken[write_lane] & ~wake_clear
      & ~(head_leader[write_lane] & wake_release);

  // The buffer's pins are driven from registers, a cycle after the head is picked, so that
  // the head select does not meet the macro's setup. The slot table is written in the same
  // cycle, and a slot is read out two cycles later at the earliest.
  logic                 write_clk;
  logic [WORD_BITS-1:0] write_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_we <= 1'b0;
    end else begin
      buffer_we <= writing;
    end
  end

  belfry_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (writing),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    buffer_waddr <= write_slot;
    write_word <= {head_holds[write_lane], head_payload[write_lane]};
  end

  assign buffer_wdata = {{(128 - WORD_BITS){1'b0}}, write_word};

  // Slot table, written one cycle after the head is picked so that its gates enable from registers
  logic                 table_write;
  logic [SLOT_BITS-1:0] table_slot;
  logic [ENTRIES-1:0]   table_wait;
  logic                 table_retry_wait;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= writing;
    end
  end

  always_ff @(posedge clk) begin
    table_slot <= write_slot;
    table_wait <= head_wait[write_lane];
    table_retry_wait <= write_retry_wait;
  end

  logic [SLOTS-1:0]              parked;
  logic [SLOTS-1:0]              retry_wait;
  logic [SLOTS-1:0][ENTRIES-1:0] wait_mask;
  logic [SLOTS-1:0]              ready;
  logic [SLOTS-1:0]              written;
  logic [SLOTS-1:0]              picked;
  logic [SLOTS-1:0]              woken;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic               gated_clk;
    logic [ENTRIES-1:0] stored;

    assign written[slot] = table_write & (table_slot == SLOT_BITS'(slot));
    assign woken[slot] = wake_clear | (wake_release & holder_valid & (holder_slot == SLOT_BITS'(slot)));

    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (written[slot]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= table_wait;
    end

    assign wait_mask[slot] = stored;

    // Ready is registered, without the slot read out now, to keep the search off the entries
    always_ff @(posedge clk) begin
      if (core_rst) begin
        parked[slot] <= 1'b0;
        retry_wait[slot] <= 1'b0;
        ready[slot] <= 1'b0;
      end else begin
        if (written[slot]) begin
          parked[slot] <= 1'b1;
          retry_wait[slot] <= table_retry_wait & ~woken[slot];
        end else begin
          parked[slot] <= parked[slot] & ~picked[slot];
          retry_wait[slot] <= retry_wait[slot] & ~woken[slot];
        end
        ready[slot] <= parked[slot] & ~picked[slot] & ~retry_wait[slot] & ~|(wait_mask[slot] & ~entry_filled);
      end
    end
  end

  // Read-out: a candidate goes when its lane's replay register is empty or being taken
  logic [LANES-1:0]      candidate_valid;
  logic [LANES-1:0][5:0] candidate_index;
  logic [LANES-1:0][5:0] pointer;
  logic [LANES-1:0]      eligible;
  logic [LANES-1:0]      pick;
  logic                  read_turn;
  logic                  read_lane;
  logic [LANES-1:0]      fresh;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    logic [63:0] pool;
    logic [63:0] upper;
    logic        found;
    logic        found_upper;
    logic [5:0]  lowest;
    logic [5:0]  lowest_upper;

    assign eligible[lane] = candidate_valid[lane] & (~rp_valid[lane] | rp_take[lane]);

    always_comb begin
      pool = ready[lane*64 +: 64];
      if (candidate_valid[lane]) begin
        pool[candidate_index[lane]] = 1'b0;
      end
      upper = pool & ({64{1'b1}} << pointer[lane]) & ~({63'b0, 1'b1} << pointer[lane]);
      {found, lowest} = first_of_64(pool);
      {found_upper, lowest_upper} = first_of_64(upper);
    end

    // A candidate stays ready until it is read, so it is kept until then
    always_ff @(posedge clk) begin
      if (core_rst) begin
        candidate_valid[lane] <= 1'b0;
        pointer[lane] <= '0;
      end else if (!candidate_valid[lane] || pick[lane]) begin
        candidate_valid[lane] <= found;
        if (found) begin
          pointer[lane] <= found_upper ? lowest_upper : lowest;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!candidate_valid[lane] || pick[lane]) begin
        candidate_index[lane] <= found_upper ? lowest_upper : lowest;
      end
    end
  end

  assign read_lane = &eligible ? read_turn : eligible[1];
  assign pick[0] = eligible[0] & ~read_lane;
  assign pick[1] = eligible[1] & read_lane;
  assign buffer_re = |eligible;
  assign buffer_raddr = {read_lane, candidate_index[read_lane]};

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked[lane*64 + int'(candidate_index[lane])] = pick[lane];
    end
  end

  // Replay registers; the word comes straight from the buffer in its first cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_replay
    logic                 gated_clk;
    logic [WORD_BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        rp_valid[lane] <= 1'b0;
        fresh[lane] <= 1'b0;
      end else begin
        rp_valid[lane] <= pick[lane] | (rp_valid[lane] & ~rp_take[lane]);
        fresh[lane] <= pick[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (pick[lane]) begin
        rp_slot[lane] <= {1'(lane), candidate_index[lane]};
      end
    end

    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (fresh[lane]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= buffer_rdata[WORD_BITS-1:0];
    end

    assign rp_payload[lane] = fresh[lane] ? buffer_rdata[WORD_BITS-2:0] : held[WORD_BITS-2:0];
    assign rp_holds[lane] = fresh[lane] ? buffer_rdata[WORD_BITS-1] : held[WORD_BITS-1];
  end

  // Turns and the parked count
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_turn <= 1'b0;
      read_turn <= 1'b0;
      parked_count <= '0;
    end else begin
      if (&head_valid) begin
        write_turn <= ~write_turn;
      end
      if (&eligible) begin
        read_turn <= ~read_turn;
      end
      parked_count <= parked_count + 8'(writing) - 8'(|pick);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(table_write && parked[table_slot]));
      assert (!(writing && table_write && write_slot == table_slot));
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(rp_take[lane] && !rp_valid[lane]));
        assert (!(head_valid[lane] && head_slot[lane][SLOT_BITS-1] != 1'(lane)));
      end
    end
  end

endmodule
