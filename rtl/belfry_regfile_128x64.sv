// One-write one-read 128x64 register file (replay buffer half)
//
// Each port's clock runs only in cycles that may end in an access of that port: the write
// clock with we, the read clock with read_clock_on, which the caller holds high in every
// cycle with re high. The model and the Liberty do nothing on an edge with the enable low
// but spend the clock pin's energy, so the gates leave the function as it was. scan_en
// opens both gates in shift, as the clocks were before.
//
// The kit's LEF and Liberty give no polarity for wen_in, ren_in or wmask_in. We take all
// three as active high, since none carries an inverted name, and write whole words with
// the mask at all ones. Both ports run on clk.
module belfry_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic        read_clock_on,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  belfry_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (we),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  belfry_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_clock_on),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
