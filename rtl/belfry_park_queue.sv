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

  // Head, hidden while its outcome settles. Whether it is hidden is registered, from the
  // pointers as they will be, to keep the compare off the replay buffer's address pins.
  assign head_valid = (count != '0) & ~head_hidden;
  assign head_slot = entry[read_pointer].slot;
  assign head_payload = entry[read_pointer].payload;
  assign head_holds = outcome[read_pointer].holds;
  assign head_wait = outcome[read_pointer].wait_mask;
  assign head_retry = outcome[read_pointer].retry;
  assign head_leader = outcome[read_pointer].leader;
  assign head_woken = woken[read_pointer];

  assign pop = read & head_valid;

  // Pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_hidden <= 1'b0;
    end else begin
      head_hidden <= write & (pop ? write_pointer == read_pointer + 4'd1 : write_pointer == read_pointer);
      write_pointer <= write_pointer + 4'(write);
      read_pointer <= read_pointer + 4'(pop);
      count <= count + 5'(write) - 5'(pop);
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
