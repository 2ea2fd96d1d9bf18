// One-line fill buffer: check the fill against its entry, then write it through the cache
module belfry_fill_intake
  import belfry_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              core_close,
  input  logic                              clear_busy,
  input  logic                              scan_en,
  input  logic                              fill_valid,
  input  logic [ENTRY_BITS-1:0]             fill_id,
  input  logic [255:0]                      fill_data,
  input  logic                              fl_done,
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  input  logic [ENTRIES-1:0]                entry_way,
  input  logic [ENTRIES-1:0]                entry_filled,
  input  logic [ENTRIES-1:0]                entry_requested,
  output logic                              fill_ready,
  output logic                              fl_req,
  output logic [SET_BITS-1:0]               fl_set,
  output logic                              fl_way,
  output logic [TAG_BITS-1:0]               fl_tag,
  output logic [255:0]                      fl_data,
  output logic                              error_fill,
  output logic                              fill_done,
  output logic [ENTRY_BITS-1:0]             fill_entry,
  output logic                              busy
);

  typedef enum logic [1:0] {
    EMPTY,
    CHECK,
    WRITE
  } state_t;

  state_t state;
  state_t next_state;
  logic   take;
  logic   expected;
  logic   gated_clk;

  assign take = fill_valid & fill_ready;
  assign expected = entry_valid[fill_entry] & entry_requested[fill_entry] & ~entry_filled[fill_entry];
  assign fill_done = (state == WRITE) & fl_done;

  always_comb begin
    next_state = state;
    case (state)
      EMPTY: begin
        if (take) begin
          next_state = CHECK;
        end
      end
      CHECK: begin
        next_state = expected ? WRITE : EMPTY;
      end
      WRITE: begin
        if (fl_done) begin
          next_state = EMPTY;
        end
      end
      default: begin
        next_state = EMPTY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= EMPTY;
      fill_ready <= 1'b0;
      fl_req <= 1'b0;
      error_fill <= 1'b0;
    end else begin
      state <= next_state;
      fill_ready <= (next_state == EMPTY) & ~core_close & ~clear_busy;
      fl_req <= next_state == WRITE;
      error_fill <= (state == CHECK) & ~expected;
    end
  end

  // The buffer loads in every cycle that it is offered, so its gate does not wait for fill_valid
  belfry_clock_gate u_gate (
    .clk        (clk),
    .enable     (fill_ready),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    fill_entry <= fill_id;
    fl_data <= fill_data;
  end

  // Cache address of the entry
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      fl_set <= entry_line[fill_entry][SET_BITS-1:0];
      fl_tag <= entry_line[fill_entry][LINE_BITS-1:SET_BITS];
      fl_way <= entry_way[fill_entry];
    end
  end

  assign busy = state != EMPTY;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(fl_done && state != WRITE));
    end
  end

endmodule
