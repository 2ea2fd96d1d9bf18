// Missed hits of one lane on their way to the replay buffer
module belfry_park_queue
  import belfry_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  park_payload_t        write_payload,
  input  logic                 write_allocating,
  input  logic [ENTRIES-1:0]   write_wait,
  input  logic                 write_leader,
  input  logic                 write_commit,
  input  logic                 wake_release,
  input  logic                 wake_clear,
  input  logic                 read,
  output logic                 head_valid,
  output logic [SLOT_BITS-1:0] head_slot,
  output park_payload_t        head_payload,
  output logic                 head_holds,
  output logic [ENTRIES-1:0]   head_wait,
  output logic                 head_retry,
  output logic                 head_leader,
  output logic                 head_woken,
  output logic [4:0]           count
);

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    park_payload_t        payload;
  } parked_hit_t;

  typedef struct packed {
    logic               holds;
    logic [ENTRIES-1:0] wait_mask;
    logic               retry;
    logic               leader;
  } decision_t;

  parked_hit_t [PARK_QUEUE_DEPTH-1:0] entry;
  decision_t [PARK_QUEUE_DEPTH-1:0]   outcome;
  logic [PARK_QUEUE_DEPTH-1:0]        woken;
  logic [3:0]                         write_pointer;
  logic [3:0]                         read_pointer;
  logic                               pop;
  logic                               staged_valid;
  logic                               head_hidden;
  logic [3:0]                         staged_index;
  logic                               staged_allocating;
  logic [ENTRIES-1:0]                 staged_wait;
  logic                               staged_leader;
  logic                               staged_commit;
  decision_t                          staged;

  // The outcome of the decision comes late in its cycle, so it reaches its entry a cycle
  // after the hit, through plain flops, and the entry stays hidden for that cycle. The
  // commit is applied to the allocating hit's fields only then.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    staged_index <= write_pointer;
    staged_allocating <= write_allocating;
    staged_wait <= write_wait;
    staged_leader <= write_leader;
    staged_commit <= write_commit;
  end

  assign staged = '{
    holds:     staged_allocating & staged_commit,
    wait_mask: staged_commit ? staged_wait : '0,
    retry:     staged_allocating & ~staged_commit,
    leader:    staged_leader & ~staged_commit
  };

  // Entries
  for (genvar index = 0; index < PARK_QUEUE_DEPTH; index++) begin : g_entry
    logic        load;
    logic        settle;
    logic        leader;
    logic        gated_clk;
    logic        outcome_clk;
    parked_hit_t stored;
    decision_t   stored_outcome;

    assign load = write & (write_pointer == 4'(index));
    assign settle = staged_valid & (staged_index == 4'(index));

    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= '{slot: write_slot, payload: write_payload};
    end

    belfry_clock_gate u_outcome_gate (
      .clk        (clk),
      .enable     (settle),
      .test_enable(scan_en),
      .gated_clk  (outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
      stored_outcome <= staged;
    end

    assign entry[index] = stored;
    assign outcome[index] = stored_outcome;
    assign leader = settle ? staged.leader : stored_outcome.leader;

    // A wake while the hit waits here lets a retry go at once
    always_ff @(posedge clk) begin
      woken[index] <= ~load & (woken[index] | wake_clear | (leader & wake_release));
    end
  end

  // Head, hidden while its outcome settles. Whether it is shown is registered, from the
  // pointers and count as they will be, and the head is read through a one-hot copy of the
  // read pointer, to keep both off the long way to the replay buffer's pins.
  logic [PARK_QUEUE_DEPTH-1:0] read_select;
  logic [4:0]                  next_count;
  logic                        next_hidden;

  always_comb begin
    head_slot = '0;
    head_payload = '0;
    head_holds = 1'b0;
    head_wait = '0;
    head_retry = 1'b0;
    head_leader = 1'b0;
    head_woken = 1'b0;
    for (int index = 0; index < PARK_QUEUE_DEPTH; index++) begin
      head_slot = head_slot | (entry[index].slot & {SLOT_BITS{read_select[index]}});
      head_payload = head_payload | (entry[index].payload & {$bits(park_payload_t){read_select[index]}});
      head_holds = head_holds | (outcome[index].holds & read_select[index]);
      head_wait = head_wait | (outcome[index].wait_mask & {ENTRIES{read_select[index]}});
      head_retry = head_retry | (outcome[index].retry & read_select[index]);
      head_leader = head_leader | (outcome[index].leader & read_select[index]);
      head_woken = head_woken | (woken[index] & read_select[index]);
    end
  end

  assign pop = read & head_valid;
  assign next_count = count + 5'(write) - 5'(pop);
  assign next_hidden = write & (pop ? write_pointer == read_pointer + 4'd1 : write_pointer == read_pointer);

  // Pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= PARK_QUEUE_DEPTH'(1);
      count <= '0;
      head_hidden <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      head_hidden <= next_hidden;
      head_valid <= (next_count != '0) & ~next_hidden;
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= read_pointer + 4'(pop);
      if (pop) begin
        read_select <= {read_select[PARK_QUEUE_DEPTH-2:0], read_select[PARK_QUEUE_DEPTH-1]};
      end
      count <= next_count;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(write && count == 5'(PARK_QUEUE_DEPTH)));
      assert (!(read && !head_valid));
      assert (head_hidden == (staged_valid && staged_index == read_pointer));
    end
  end

endmodule
