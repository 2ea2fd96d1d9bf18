// Register port: handshake in cfg_clk, access sequencer in clk
module belfry_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_cfg,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  input  logic [1:0]  lane_idle,
  input  logic        miss_idle,
  input  logic        cache_idle,
  input  logic        clear_busy,
  input  logic [63:0] desc_rdata,
  input  logic [1:0]  error_hit,
  input  logic        error_fill,
  input  logic [7:0]  parked_count,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic        drain,
  output logic [31:0] seed,
  output logic        desc_we,
  output logic        desc_re,
  output logic [6:0]  desc_addr,
  output logic [63:0] desc_wdata,
  output logic        clear_start
);

  logic held_request;
  logic held_we;
  logic [7:0] held_addr;
  logic [63:0] held_wdata;
  logic ack_core;
  logic [63:0] core_rdata;

  belfry_regs_port u_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .core_rst_cfg (core_rst_cfg),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .ack_core     (ack_core),
    .core_rdata   (core_rdata),
    .held_request (held_request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  belfry_regs_access u_access (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .held_request (held_request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .lane_idle    (lane_idle),
    .miss_idle    (miss_idle),
    .cache_idle   (cache_idle),
    .clear_busy   (clear_busy),
    .desc_rdata   (desc_rdata),
    .error_hit    (error_hit),
    .error_fill   (error_fill),
    .parked_count (parked_count),
    .ack_core     (ack_core),
    .core_rdata   (core_rdata),
    .drain        (drain),
    .seed         (seed),
    .desc_we      (desc_we),
    .desc_re      (desc_re),
    .desc_addr    (desc_addr),
    .desc_wdata   (desc_wdata),
    .clear_start  (clear_start)
  );

endmodule
