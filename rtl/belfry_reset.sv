// Reset synchronizers and the hold of the core reset
//
// Each reset pin passes a two-flop synchronizer in the clock it serves, and rst_n has a
// second one in cfg_clk so that the register port can block its acknowledge. The core
// closes its channels as soon as the synchronized rst_n is low, and its state is cleared
// only after 24 more cycles, by which time the register port is blocked.
module belfry_reset
  import belfry_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic core_close,
  output logic core_rst,
  output logic cfg_rst,
  output logic core_rst_cfg
);

  logic core_run;
  logic cfg_run;
  logic core_run_cfg;
  logic [RESET_HOLD_CYCLES-1:0] hold;

  // Core reset in clk
  belfry_sync u_sync_core_reset (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_run)
  );

  assign core_close = ~core_run;

  // Hold before clearing
  // The hold is a chain of flops that fills with ones while core_close is high. A counter
  // would start unknown at power-up and never resolve in four-state simulation, and in
  // silicon it could start past the hold and wrap, so the chain fills from known values.
  always_ff @(posedge clk) begin
    if (!core_close) begin
      hold <= '0;
    end else begin
      hold <= {hold[RESET_HOLD_CYCLES-2:0], 1'b1};
    end
  end

  assign core_rst = core_close & hold[RESET_HOLD_CYCLES-1];

  // Register-port reset in cfg_clk
  belfry_sync u_sync_cfg_reset (
    .clk   (cfg_clk),
    .clear (1'b0),
    .d     (cfg_rst_n),
    .q     (cfg_run)
  );

  assign cfg_rst = ~cfg_run;

  // Core reset seen in cfg_clk
  belfry_sync u_sync_core_reset_cfg (
    .clk   (cfg_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_run_cfg)
  );

  assign core_rst_cfg = ~core_run_cfg;

endmodule
