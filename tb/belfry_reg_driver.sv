// Register-port requester in cfg_clk
module belfry_reg_driver (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [63:0] reg_wdata,
  input  logic [63:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  import belfry_model::*;

  realtime timeout_ns = 20000.0;
  int accesses = 0;
  int abandoned = 0;

  // cfg_clk cycles that reg_req stays high after reg_ack is seen, and the rises of reg_ack then
  int hold_cycles = 0;
  int repeated_acks = 0;
  realtime repeated_ack_at = -1.0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Lines shown while the requester is in reset, when enabled
  bit stray = 0;
  logic [7:0] stray_address;
  logic [63:0] stray_data;

  // The requester is reset with the port, so the request falls at once. It may also let go
  // of the other lines, which a core that copies them late would take as a write.
  always @(negedge cfg_rst_n) begin
    reg_req <= 1'b0;
    if (stray) begin
      reg_we <= 1'b1;
      reg_addr <= stray_address;
      reg_wdata <= stray_data;
    end
  end

  // Four-phase access, called at a falling cfg_clk edge. Inputs change and
  // reg_ack is read half a cycle away from the edges the block uses.
  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] value,
                        output logic [63:0] read_data, output bit lost);
    realtime start;
    bit high;

    lost = 0;
    read_data = '0;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= value;
    reg_req <= 1'b1;
    start = $realtime;

    do begin
      @(negedge cfg_clk);
      if ($realtime - start > timeout_ns) begin
        bench_error($sformatf("register port: no reg_ack within %0.0f ns for %s of register %0d",
               timeout_ns, write ? "a write" : "a read", address));
        $finish;
      end
    end while (reg_ack !== 1'b1 && cfg_rst_n === 1'b1);

    if (cfg_rst_n !== 1'b1) begin
      lost = 1;
      abandoned++;
      return;
    end

    read_data = reg_rdata;
    if (hold_cycles > 0) begin
      high = 1;
      repeat (hold_cycles) begin
        @(negedge cfg_clk);
        if (reg_ack === 1'b1 && !high) begin
          repeated_acks++;
          repeated_ack_at = $realtime;
        end
        high = reg_ack === 1'b1;
      end
    end
    reg_req <= 1'b0;
    do begin
      @(negedge cfg_clk);
      if ($realtime - start > 2 * timeout_ns) begin
        bench_error($sformatf("register port: reg_ack stays high after reg_req fell (register %0d)", address));
        $finish;
      end
    end while (reg_ack !== 1'b0 && cfg_rst_n === 1'b1);
    accesses++;
  endtask

endmodule
