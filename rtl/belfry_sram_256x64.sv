// Single-port 256x64 SRAM (cache data)
module belfry_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
