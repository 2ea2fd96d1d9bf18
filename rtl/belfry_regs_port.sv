// Register-port side of the crossings, in cfg_clk
//
// The access is copied into registers here when reg_req rises, and the request that the
// core synchronizes comes from a register loaded in the same cycle, so the core always
// copies a complete access even after the requester has let go of its lines. The core's
// acknowledge is synchronized back and drives reg_ack, which rises only while reg_req is
// high. Read data is taken from the core's held register in the cycle that reg_ack rises.
// Once reg_ack has risen, the access is complete: if rst_n then takes reg_ack away while
// reg_req stays high, the request to the core is withdrawn until reg_req falls, so that the
// core does not take the same access again after its reset.
module belfry_regs_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_cfg,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  input  logic        ack_core,
  input  logic [63:0] core_rdata,
  output logic        held_request,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [63:0] held_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  logic access_load;
  logic access_clk;
  logic acked;
  logic blocked;
  logic ack_seen;
  logic rdata_load;
  logic rdata_clk;

  // Held access
  // A requester in reset lets go of reg_we, reg_addr and reg_wdata while the core may still
  // see its request, so cfg_rst leaves these registers alone and only the request is cleared.
  assign access_load = reg_req & ~held_request & ~acked;

  belfry_clock_gate u_gate_access (
    .clk         (cfg_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Completed access: set from the cycle after reg_ack is high until reg_req falls
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      acked <= 1'b0;
      held_request <= 1'b0;
    end else begin
      acked <= reg_req & (acked | reg_ack);
      held_request <= reg_req & (reg_ack ? ~blocked : ~acked);
    end
  end

  // Acknowledge from clk
  assign blocked = cfg_rst | core_rst_cfg;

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
