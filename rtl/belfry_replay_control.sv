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
  output logic                                buffer_read_clock_on,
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

  // Slot table, written one cycle after the head is picked so that its gates enable from registers.
  // The slot number is kept decoded in two parts, and the wait mask in one copy for every
  // quarter of the table, to keep the fan-out to 128 slots short.
  localparam int QUARTERS = 4;

  logic                                  table_write;
  logic [7:0]                            table_high;
  logic [15:0]                           table_low;
  logic [QUARTERS-1:0][ENTRIES-1:0]      table_wait;
  logic                                  table_retry_wait;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= writing;
    end
  end

  always_ff @(posedge clk) begin
    for (int high = 0; high < 8; high++) begin
      table_high[high] <= write_slot[6:4] == 3'(high);
    end
    for (int low = 0; low < 16; low++) begin
      table_low[low] <= write_slot[3:0] == 4'(low);
    end
    table_wait <= {QUARTERS{head_wait[write_lane]}};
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
    localparam int QUARTER = slot / (SLOTS / QUARTERS);

    logic               gated_clk;
    logic [ENTRIES-1:0] stored;

    assign written[slot] = table_write & table_high[slot / 16] & table_low[slot % 16];
    // A hand-off wakes only the new holder; a wake with no holder left goes to every slot
    assign woken[slot] = (wake_clear & ~holder_valid)
        | ((wake_release | wake_clear) & holder_valid & (holder_slot == SLOT_BITS'(slot)));

    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (written[slot]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= table_wait[QUARTER];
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

  // Read-out: a candidate goes when its lane's replay register is empty or being taken.
  // The candidate is also kept one-hot and the round-robin pointer as the mask of the slots
  // above it, so the next search starts from registers without a decode.
  logic [LANES-1:0]       candidate_valid;
  logic [LANES-1:0][5:0]  candidate_index;
  logic [LANES-1:0][63:0] candidate_bit;
  logic [LANES-1:0][63:0] above;
  logic [LANES-1:0]       eligible;
  logic [LANES-1:0]       pick;
  logic                   read_turn;
  logic                   read_lane;
  logic [LANES-1:0]       fresh;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    logic [63:0] pool;
    logic [63:0] upper;
    logic [63:0] below_pool;
    logic [63:0] below_upper;
    logic        found;
    logic        found_upper;
    logic [5:0]  lowest;
    logic [5:0]  lowest_upper;

    assign eligible[lane] = candidate_valid[lane] & (~rp_valid[lane] | rp_take[lane]);
    assign pool = ready[lane*64 +: 64] & ~candidate_bit[lane];
    assign upper = pool & above[lane];

    // Set bits below each position, six rounds of doubling
    always_comb begin
      logic [63:0] span_pool;
      logic [63:0] span_upper;

      span_pool = pool;
      span_upper = upper;
      for (int step = 1; step < 64; step = step * 2) begin
        span_pool = span_pool | (span_pool << step);
        span_upper = span_upper | (span_upper << step);
      end
      below_pool = span_pool << 1;
      below_upper = span_upper << 1;
      {found, lowest} = first_of_64(pool);
      {found_upper, lowest_upper} = first_of_64(upper);
    end

    // A candidate stays ready until it is read, so it is kept until then
    always_ff @(posedge clk) begin
      if (core_rst) begin
        candidate_valid[lane] <= 1'b0;
        candidate_bit[lane] <= '0;
        above[lane] <= ~64'(1);
      end else if (!candidate_valid[lane] || pick[lane]) begin
        candidate_valid[lane] <= found;
        candidate_bit[lane] <= found_upper ? upper & ~below_upper : pool & ~below_pool;
        if (found) begin
          above[lane] <= found_upper ? below_upper : below_pool;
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
  // The buffer's read clock runs while a lane holds a candidate: straight from registers,
  // and high in every cycle with buffer_re high
  assign buffer_read_clock_on = |candidate_valid;
  assign buffer_raddr = {read_lane, candidate_index[read_lane]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_picked
    assign picked[lane*64 +: 64] = candidate_bit[lane] & {64{pick[lane]}};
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
      assert (!(table_write && |(written & parked)));
      assert (!(writing && table_write && written[write_slot]));
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(rp_take[lane] && !rp_valid[lane]));
        assert (!(head_valid[lane] && head_slot[lane][SLOT_BITS-1] != 1'(lane)));
      end
    end
  end

endmodule
