// Miss handling: miss table, park queues, replay buffer, miss requests and fill intake
module belfry_miss
  import belfry_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_rst,
  input  logic                                       core_close,
  input  logic                                       clear_busy,
  input  logic                                       scan_en,
  input  logic [LANES-1:0]                           a13_valid,
  input  logic [LANES-1:0]                           a13_done,
  input  logic [LANES-1:0]                           a13_holds,
  input  logic [LANES-1:0][SLOT_BITS-1:0]            a13_slot,
  input  logic [LANES-1:0][BANKS-1:0]                a13_mask,
  input  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a13_line,
  input  logic [LANES-1:0][BANKS-1:0]                a13_hit,
  input  logic [LANES-1:0][BANKS-1:0]                a13_way,
  input  logic [LANES-1:0][BANKS-1:0]                a13_fill_way,
  input  park_payload_t [LANES-1:0]                  a13_payload,
  input  logic [LANES-1:0]                           a12_valid,
  input  logic [LANES-1:0][BANKS-1:0]                a12_mask,
  input  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a12_line,
  input  logic [LANES-1:0]                           rp_take,
  input  logic [LANES-1:0]                           slot_take,
  input  logic                                       miss_ready,
  input  logic                                       fill_valid,
  input  logic [ENTRY_BITS-1:0]                      fill_id,
  input  logic [255:0]                               fill_data,
  input  logic                                       fl_done,
  output logic [LANES-1:0]                           rp_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0]            rp_slot,
  output logic [LANES-1:0]                           rp_holds,
  output park_payload_t [LANES-1:0]                  rp_payload,
  output logic [LANES-1:0]                           slot_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0]            slot_id,
  output logic [LANES-1:0][4:0]                      park_count,
  output logic                                       miss_valid,
  output logic [LINE_BITS-1:0]                       miss_line,
  output logic [ENTRY_BITS-1:0]                      miss_id,
  output logic                                       fill_ready,
  output logic                                       fl_req,
  output logic [SET_BITS-1:0]                        fl_set,
  output logic                                       fl_way,
  output logic [TAG_BITS-1:0]                        fl_tag,
  output logic [255:0]                               fl_data,
  output logic                                       error_fill,
  output logic [7:0]                                 parked_count,
  output logic                                       miss_idle
);

  // Table
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line;
  logic [ENTRIES-1:0]                entry_way;
  logic [ENTRIES-1:0]                entry_filled;
  logic [ENTRIES-1:0]                entry_requested;
  logic [ENTRIES-1:0][7:0]           entry_references;
  logic [ENTRIES-1:0]                create;
  logic [ENTRIES-1:0][LINE_BITS-1:0] create_line;
  logic [ENTRIES-1:0]                create_way;
  logic [ENTRIES-1:0]                create_present;
  logic [ENTRIES-1:0]                joins;
  logic                              commit;
  logic [LANES-1:0][ENTRIES-1:0]     leaves;
  logic [ENTRIES-1:0]                frees;
  logic                              fill_done;
  logic [ENTRY_BITS-1:0]             fill_entry;
  logic                              request_done;

  belfry_miss_table u_table (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .create          (create),
    .create_line     (create_line),
    .create_way      (create_way),
    .create_present  (create_present),
    .joins           (joins),
    .commit          (commit),
    .leaves          (leaves),
    .frees           (frees),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry),
    .request_done    (request_done),
    .request_entry   (miss_id),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_way       (entry_way),
    .entry_filled    (entry_filled),
    .entry_requested (entry_requested),
    .entry_references(entry_references)
  );

  // Decision in cycle 13
  logic [LANES-1:0]              park;
  logic [LANES-1:0]              park_allocating;
  logic [LANES-1:0][ENTRIES-1:0] park_wait;
  logic [LANES-1:0]              park_leader;
  logic                          holder_valid;
  logic [SLOT_BITS-1:0]          holder_slot;
  logic                          wake_release;
  logic                          wake_clear;
  logic [SLOTS-1:0]              slot_allocated;

  belfry_miss_alloc u_alloc (
    .clk             (clk),
    .core_rst        (core_rst),
    .a13_valid       (a13_valid),
    .a13_done        (a13_done),
    .a13_holds       (a13_holds),
    .a13_slot        (a13_slot),
    .a13_mask        (a13_mask),
    .a13_line        (a13_line),
    .a13_hit         (a13_hit),
    .a13_way         (a13_way),
    .a13_fill_way    (a13_fill_way),
    .a12_valid       (a12_valid),
    .a12_mask        (a12_mask),
    .a12_line        (a12_line),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_way       (entry_way),
    .entry_references(entry_references),
    .slot_allocated  (slot_allocated),
    .create          (create),
    .create_line     (create_line),
    .create_way      (create_way),
    .create_present  (create_present),
    .joins           (joins),
    .leaves          (leaves),
    .frees           (frees),
    .commit          (commit),
    .park            (park),
    .park_allocating (park_allocating),
    .park_wait       (park_wait),
    .park_leader     (park_leader),
    .holder_valid    (holder_valid),
    .holder_slot     (holder_slot),
    .wake_release    (wake_release),
    .wake_clear      (wake_clear)
  );

  // Slots and park queues per lane
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]   head_slot;
  park_payload_t [LANES-1:0]         head_payload;
  logic [LANES-1:0]                  head_holds;
  logic [LANES-1:0][ENTRIES-1:0]     head_wait;
  logic [LANES-1:0]                  head_retry;
  logic [LANES-1:0]                  head_leader;
  logic [LANES-1:0]                  head_woken;
  logic [LANES-1:0]                  head_read;
  logic [LANES-1:0]                  slots_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] offer_index;

    belfry_slot_pool u_slots (
      .clk        (clk),
      .core_rst   (core_rst),
      .take       (slot_take[lane]),
      .free       (a13_valid[lane] & a13_done[lane]),
      .free_index (a13_slot[lane][5:0]),
      .offer_valid(slot_valid[lane]),
      .offer_index(offer_index),
      .allocated  (slot_allocated[lane*SLOTS_PER_LANE +: SLOTS_PER_LANE]),
      .idle       (slots_idle[lane])
    );

    assign slot_id[lane] = {1'(lane), offer_index};

    belfry_park_queue u_park (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .write           (park[lane]),
      .write_slot      (a13_slot[lane]),
      .write_payload   (a13_payload[lane]),
      .write_allocating(park_allocating[lane]),
      .write_wait      (park_wait[lane]),
      .write_leader    (park_leader[lane]),
      .write_commit    (commit),
      .wake_release    (wake_release),
      .wake_clear      (wake_clear),
      .read            (head_read[lane]),
      .head_valid      (head_valid[lane]),
      .head_slot       (head_slot[lane]),
      .head_payload    (head_payload[lane]),
      .head_holds      (head_holds[lane]),
      .head_wait       (head_wait[lane]),
      .head_retry      (head_retry[lane]),
      .head_leader     (head_leader[lane]),
      .head_woken      (head_woken[lane]),
      .count           (park_count[lane])
    );
  end

  // Replay buffer, 128 slots of 128 bits in two halves
  logic                 buffer_we;
  logic [SLOT_BITS-1:0] buffer_waddr;
  logic [127:0]         buffer_wdata;
  logic                 buffer_re;
  logic                 buffer_read_clock_on;
  logic [SLOT_BITS-1:0] buffer_raddr;
  logic [127:0]         buffer_rdata;

  belfry_replay_control u_replay_control (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_payload(head_payload),
    .head_holds  (head_holds),
    .head_wait   (head_wait),
    .head_retry  (head_retry),
    .head_leader (head_leader),
    .head_woken  (head_woken),
    .head_read   (head_read),
    .holder_valid(holder_valid),
    .holder_slot (holder_slot),
    .wake_release(wake_release),
    .wake_clear  (wake_clear),
    .entry_filled(entry_filled),
    .buffer_we   (buffer_we),
    .buffer_waddr(buffer_waddr),
    .buffer_wdata(buffer_wdata),
    .buffer_re   (buffer_re),
    .buffer_read_clock_on(buffer_read_clock_on),
    .buffer_raddr(buffer_raddr),
    .buffer_rdata(buffer_rdata),
    .rp_take     (rp_take),
    .rp_valid    (rp_valid),
    .rp_slot     (rp_slot),
    .rp_holds    (rp_holds),
    .rp_payload  (rp_payload),
    .parked_count(parked_count)
  );

  belfry_regfile_128x64 u_replay0 (
    .clk  (clk),
    .scan_en(scan_en),
    .we   (buffer_we),
    .waddr(buffer_waddr),
    .wdata(buffer_wdata[63:0]),
    .re   (buffer_re),
    .read_clock_on(buffer_read_clock_on),
    .raddr(buffer_raddr),
    .rdata(buffer_rdata[63:0])
  );

  belfry_regfile_128x64 u_replay1 (
    .clk  (clk),
    .scan_en(scan_en),
    .we   (buffer_we),
    .waddr(buffer_waddr),
    .wdata(buffer_wdata[127:64]),
    .re   (buffer_re),
    .read_clock_on(buffer_read_clock_on),
    .raddr(buffer_raddr),
    .rdata(buffer_rdata[127:64])
  );

  // Requests and fills
  logic fill_busy;

  belfry_miss_request u_request (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_close     (core_close),
    .entry_valid    (entry_valid),
    .entry_line     (entry_line),
    .entry_filled   (entry_filled),
    .entry_requested(entry_requested),
    .miss_ready     (miss_ready),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_id        (miss_id),
    .request_done   (request_done)
  );

  belfry_fill_intake u_fill (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_close     (core_close),
    .clear_busy     (clear_busy),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fl_done        (fl_done),
    .entry_valid    (entry_valid),
    .entry_line     (entry_line),
    .entry_way      (entry_way),
    .entry_filled   (entry_filled),
    .entry_requested(entry_requested),
    .fill_ready     (fill_ready),
    .fl_req         (fl_req),
    .fl_set         (fl_set),
    .fl_way         (fl_way),
    .fl_tag         (fl_tag),
    .fl_data        (fl_data),
    .error_fill     (error_fill),
    .fill_done      (fill_done),
    .fill_entry     (fill_entry),
    .busy           (fill_busy)
  );

  assign miss_idle = &slots_idle & ~|head_valid & ~fill_busy;

endmodule
