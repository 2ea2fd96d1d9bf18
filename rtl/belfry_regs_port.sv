// Register-port side of the acknowledge crossing, in cfg_clk
//
// The core's acknowledge is synchronized into cfg_clk and drives reg_ack, which rises only
// while reg_req is high and then follows the core until it sees the request fall. Read data
// is taken from the core's held register in the cycle that reg_ack rises. While either
// reset is active the synchronizer and reg_ack stay clear.
module belfry_regs_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_cfg,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        ack_core,
  input  logic [63:0] core_rdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  logic blocked;
  logic ack_seen;
  logic rdata_load;
  logic rdata_clk;

  assign blocked = cfg_rst | core_rst_cfg;

  // Acknowledge from clk
  belfry_sync u_sync_acknowledge (
    .clk   (cfg_clk),
    .clear (blocked),
    .d     (ack_core),
    .q     (ack_seen)
  );

  // An acknowledge still on its way when the requester abandons the access must not rise.
  always_ff @(posedge cfg_clk) begin
    reg_ack <= ack_seen & ~blocked & (reg_req | reg_ack);
  end

  // Read data, qualified by the rise of the acknowledge
  assign rdata_load = ack_seen & ~blocked & reg_req & ~reg_ack;

  belfry_clock_gate u_gate_rdata (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
