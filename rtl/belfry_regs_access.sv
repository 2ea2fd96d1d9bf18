// Core side of the register port
//
// The synchronized request starts an access, and the core copies the access that the port
// holds for it. Descriptor, seed and invalidate accesses first drain the core, and every
// access is then applied and its read data registered before ack_core rises. A request
// that falls before the apply abandons the access, and one that falls during the apply lets
// it finish without an acknowledge.
module belfry_regs_access
  import belfry_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        held_request,
  input  logic        held_we,
  input  logic [7:0]  held_addr,
  input  logic [63:0] held_wdata,
  input  logic [1:0]  lane_idle,
  input  logic        miss_idle,
  input  logic        cache_idle,
  input  logic        clear_busy,
  input  logic [63:0] desc_rdata,
  input  logic [1:0]  error_hit,
  input  logic        error_fill,
  input  logic [7:0]  parked_count,
  output logic        ack_core,
  output logic [63:0] core_rdata,
  output logic        drain,
  output logic [31:0] seed,
  output logic        desc_we,
  output logic        desc_re,
  output logic [6:0]  desc_addr,
  output logic [63:0] desc_wdata,
  output logic        clear_start
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    APPLY,
    WAIT,
    ACK
  } access_state_t;

  access_state_t state;
  access_state_t next_state;
  logic request;
  logic capture;
  logic capture_clk;
  logic access_we;
  logic [7:0] access_addr;
  logic [63:0] access_wdata;
  logic is_descriptor;
  logic is_seed;
  logic is_status;
  logic is_invalidate;
  logic needs_drain;
  logic all_idle;
  logic [1:0] drain_cycles;
  logic drained;
  logic request_lost;
  logic waited;
  logic busy_seen;
  logic apply_done;
  logic apply_next;
  logic seed_load;
  logic seed_clk;
  logic rdata_clk;
  logic error_flag;
  logic error_clear;
  logic [63:0] read_value;

  // Request from cfg_clk
  belfry_sync u_sync_request (
    .clk   (clk),
    .clear (1'b0),
    .d     (held_request),
    .q     (request)
  );

  // Copy of the access, taken when the core first sees it
  // The port changes its copy only in the cycle its request rises, and the synchronized
  // request follows at least two cycles later, so the copy is settled whenever it is high.
  assign capture = (state == IDLE) & request & ~core_rst & ~clear_busy;

  belfry_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we <= held_we;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // Register decode
  assign is_descriptor = ~access_addr[7];
  assign is_seed = access_addr == REG_SEED;
  assign is_status = access_addr == REG_STATUS;
  assign is_invalidate = access_addr == REG_INVALIDATE;
  assign needs_drain = access_we ? (is_descriptor | is_seed | is_invalidate) : is_descriptor;

  // Drain completion
  // The idle flags are registered and the drain is held for two cycles first, because the
  // lanes take their marks in the cycle after drain rises and idle must reflect them.
  always_ff @(posedge clk) begin
    all_idle <= lane_idle[0] & lane_idle[1] & miss_idle & cache_idle;
  end

  always_ff @(posedge clk) begin
    if (core_rst || state != DRAIN) begin
      drain_cycles <= '0;
    end else if (!drained) begin
      drain_cycles <= drain_cycles + 2'd1;
    end
  end

  assign drained = drain_cycles == 2'd2;

  // Apply and wait
  // A descriptor read has its data in the second cycle after desc_re, and an invalidate
  // ends when the clear it started has been seen busy and then idle.
  assign apply_done = waited & (~(access_we & is_invalidate) | (busy_seen & ~clear_busy));

  // Sequencer
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (capture) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        if (!request) begin
          next_state = IDLE;
        end else if (needs_drain) begin
          next_state = DRAIN;
        end else begin
          next_state = APPLY;
        end
      end
      DRAIN: begin
        if (!request) begin
          next_state = IDLE;
        end else if (drained && all_idle) begin
          next_state = APPLY;
        end
      end
      APPLY: begin
        next_state = WAIT;
      end
      WAIT: begin
        if (apply_done) begin
          next_state = (request && !request_lost) ? ACK : IDLE;
        end
      end
      ACK: begin
        if (!request) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  assign apply_next = next_state == APPLY;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // A fall of the request during the apply is remembered until the access ends
  always_ff @(posedge clk) begin
    if (core_rst || state == DECODE) begin
      request_lost <= 1'b0;
    end else if ((state == APPLY || state == WAIT) && !request) begin
      request_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || state != WAIT) begin
      waited <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      waited <= 1'b1;
      busy_seen <= busy_seen | clear_busy;
    end
  end

  // Outputs to the core
  // ack_core crosses to cfg_clk, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain <= 1'b0;
      desc_we <= 1'b0;
      desc_re <= 1'b0;
      clear_start <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      drain <= needs_drain & (next_state == DRAIN || next_state == APPLY || next_state == WAIT);
      desc_we <= apply_next & access_we & is_descriptor;
      desc_re <= apply_next & ~access_we & is_descriptor;
      clear_start <= apply_next & access_we & is_invalidate;
      ack_core <= next_state == ACK;
    end
  end

  assign desc_addr = access_addr[6:0];
  assign desc_wdata = access_wdata;

  // Seed
  assign seed_load = core_rst | (apply_next & access_we & is_seed);

  belfry_clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= core_rst ? 32'd0 : access_wdata[31:0];
  end

  // Sticky protocol error, cleared by a write of 1 to bit 0 of the status register
  // An error that reaches the flop in the apply cycle of the clearing write sets it all the
  // same: the event wins, so that an error that arrives as the clear acts is kept.
  assign error_clear = (state == APPLY) & access_we & is_status & access_wdata[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_flag <= 1'b0;
    end else if (error_hit[0] || error_hit[1] || error_fill) begin
      error_flag <= 1'b1;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  // No port shows the apply cycle, so the event's priority over the clear is held here
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (error_hit[0] | error_hit[1] | error_fill) |=> error_flag);

  // Read data, held while ack_core is high
  always_comb begin
    read_value = '0;
    if (is_descriptor) begin
      read_value = desc_rdata;
    end else if (is_seed) begin
      read_value[31:0] = seed;
    end else if (is_status) begin
      read_value[15:8] = parked_count;
      read_value[0] = error_flag;
    end
  end

  belfry_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (state == WAIT && apply_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
