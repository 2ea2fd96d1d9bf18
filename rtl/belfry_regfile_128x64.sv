// One-write one-read 128x64 register file (replay buffer half)
//
// The kit's LEF and Liberty give no polarity for wen_in, ren_in or wmask_in. We take all
// three as active high, since none carries an inverted name, and write whole words with
// the mask at all ones. Both ports run on clk.
module belfry_regfile_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
