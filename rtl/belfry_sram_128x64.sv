// Single-port 128x64 SRAM (descriptors)
module belfry_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock runs only in cycles that end in an access. Its model and its Liberty
  // do nothing on an edge with ce low but spend the clock pin's energy, so the gate leaves
  // the function as it was. scan_en opens the gate in shift, as the clock was before.
  logic macro_clk;

  belfry_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
