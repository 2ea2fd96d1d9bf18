// Control outputs known after both resets at their minimum length, from an unknown start
`timescale 1ns/1ps

module reset_x_tb;
  import belfry_pkg::*;

  // clk half period in ns: +period_ns=P selects the part (0.625 or 0.69)
  real clk_half = 0.3125;
  localparam realtime CFG_CLK_HALF = 2ns;
  localparam realtime CFG_CLK_PHASE = 1.3ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 1000;
  localparam int CREDITS_PER_LANE = HIT_QUEUE_DEPTH;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs at rest, with ready held low so that no flop is cleared by traffic
  logic [LANES-1:0]          hit_valid = '0;
  logic [LANES*HIT_BITS-1:0] hit_data = '0;
  logic                      miss_ready = 1'b0;
  logic                      fill_valid = 1'b0;
  logic [ENTRY_BITS-1:0]     fill_id = '0;
  logic [BANKS*64-1:0]       fill_data = '0;
  logic                      reg_req = 1'b0;
  logic                      reg_we = 1'b0;
  logic [7:0]                reg_addr = '0;
  logic [63:0]               reg_wdata = '0;
  logic                      scan_en = 1'b0;
  logic [15:0]               scan_in = '0;

  logic [LANES-1:0]              hit_credit;
  logic [LANES-1:0]              verdict_valid;
  logic [LANES*VERDICT_BITS-1:0] verdict_data;
  logic                          miss_valid;
  logic [LINE_BITS-1:0]          miss_line;
  logic [ENTRY_BITS-1:0]         miss_id;
  logic                          fill_ready;
  logic                          reg_ack;
  logic [63:0]                   reg_rdata;
  logic [15:0]                   scan_out;

  belfry_ahf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_credit    (hit_credit),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half = period_ns / 2.0;
    $display("reset from unknown: clk period %0.3f ns", 2.0 * clk_half);
  end

  always #(clk_half) clk = ~clk;

  initial begin
    #CFG_CLK_PHASE;
    forever #CFG_CLK_HALF cfg_clk = ~cfg_clk;
  end

  // Control outputs as one vector: hit_credit, verdict_valid, miss_valid, fill_ready, reg_ack
  localparam int CONTROLS = 2 * LANES + 3;
  wire [CONTROLS-1:0] controls = {hit_credit, verdict_valid, miss_valid, fill_ready, reg_ack};

  function automatic string control_name(int index);
    if (index == 0) return "reg_ack";
    if (index == 1) return "fill_ready";
    if (index == 2) return "miss_valid";
    if (index < 3 + LANES) return $sformatf("verdict_valid[%0d]", index - 3);
    return $sformatf("hit_credit[%0d]", index - 3 - LANES);
  endfunction

  // Resets at their minimum length, released on a falling edge of their own clock
  bit core_reset_done;
  bit cfg_reset_done;
  bit checking;
  int core_cycle;
  int unknown_events;
  int credits [LANES];
  realtime known_from [CONTROLS] = '{default: -1};

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_done = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_reset_done = 1'b1;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // First time each output is known, for the report
  always @(controls) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (known_from[index] < 0 && !$isunknown(controls[index])) begin
        known_from[index] = $realtime;
      end
    end
  end

  // From the end of both resets on, every change and both clocks' edges are checked
  always @(controls or posedge clk or negedge clk or posedge cfg_clk or negedge cfg_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_events++;
      for (int index = 0; index < CONTROLS && unknown_events <= 20; index++) begin
        if ($isunknown(controls[index])) begin
          $display("%0.3f ns: %s is %b after the end of reset", $realtime, control_name(index),
                   controls[index]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] += hit_credit[lane] === 1'b1;
      end
    end
  end

  // The design's assertions are held off until its resets have acted, because a disable
  // condition that is still unknown does not disable them.
  initial begin
    $assertoff(0, dut);
  end

  initial begin
    int failed;
    wait (core_reset_done && cfg_reset_done);
    checking = 1'b1;
    $asserton(0, dut);
    $display("%0.3f ns: both resets ended, core cycle %0d", $realtime, core_cycle);
    repeat (IDLE_CYCLES) @(posedge clk);

    failed = unknown_events;
    if (unknown_events != 0) begin
      $display("%0d checks found an unknown control output", unknown_events);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (known_from[index] < 0) begin
        $display("%s never known", control_name(index));
      end else begin
        $display("%s known from %0.3f ns", control_name(index), known_from[index]);
      end
    end

    // Guard against a run in which the block never left reset
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d returned %0d credits", lane, credits[lane]);
      if (credits[lane] != CREDITS_PER_LANE) begin
        $display("lane %0d: %0d credits after the clear, expected %0d", lane, credits[lane],
                 CREDITS_PER_LANE);
        failed++;
      end
    end
    if (fill_ready !== 1'b1) begin
      $display("fill_ready is %b at the end of the idle time, expected 1", fill_ready);
      failed++;
    end

    $display("reset from unknown: %0d idle cycles checked after both resets", IDLE_CYCLES);
    if (failed != 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #(2 * clk_half * (CORE_RESET_CYCLES + IDLE_CYCLES + 1000));
    $fatal(1, "reset from unknown: time-out");
  end

endmodule
