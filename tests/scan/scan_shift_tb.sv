// Scan shift through every chain of the netlist at 100 MHz
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;
  localparam int MARKER_START = 40;
  localparam int MARKER_BITS = 16;
  localparam int MARGIN = 32;
  localparam int LONGEST_CHAIN = 4096;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs held at rest
  logic [1:0]   hit_valid = '0;
  logic [639:0] hit_data = '0;
  logic         miss_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [3:0]   fill_id = '0;
  logic [255:0] fill_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [63:0]  reg_wdata = '0;

  wire [1:0]   hit_credit;
  wire [1:0]   verdict_valid;
  wire [127:0] verdict_data;
  wire         miss_valid;
  wire [22:0]  miss_line;
  wire [3:0]   miss_id;
  wire         fill_ready;
  wire         reg_ack;
  wire [63:0]  reg_rdata;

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

  // Both clocks in phase, so the lockup latch between domains adds no cycle
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD cfg_clk = ~cfg_clk;

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  logic observed [CHAINS][LONGEST_CHAIN + PATTERN_BITS + MARGIN];

  // Pattern: 0011 repeated, with a marker that names the chain
  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'b1111_1110, 4'(chain), ~4'(chain)};
    if (index >= MARKER_START && index < MARKER_START + MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - (index - MARKER_START)];
    end
    return index % 4 >= 2;
  endfunction

  // Input bit of a chain in a shift cycle; after the pattern the 0011 stream goes on
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < PATTERN_BITS) begin
      return pattern_bit(chain, cycle);
    end
    return cycle % 4 >= 2;
  endfunction

  // Where a marker of any chain appears at this output, for the report
  function automatic string marker_seen(int chain);
    for (int offset = 0; offset + MARKER_START + MARKER_BITS <= cycles; offset++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1'b1;
          for (int index = MARKER_START; index < MARKER_START + MARKER_BITS; index++) begin
            if (observed[chain][offset + index] !== (pattern_bit(source, index) ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            return $sformatf("marker of chain %0d seen after %0d shifts, %s", source, offset + 1,
                             polarity ? "inverted" : "true");
          end
        end
      end
    end
    return "no marker seen";
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no expected length or polarity for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > LONGEST_CHAIN) begin
        $fatal(1, "scan shift: chain %0d length %0d is out of range", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + MARGIN;
    failed = 0;

    // Inputs change and outputs are sampled on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // The bit shifted in at cycle k leaves after the edge of cycle k + length - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        logic expected;
        logic seen;
        expected = pattern_bit(chain, index) ^ invert[chain][0];
        seen = observed[chain][index + length[chain] - 1];
        if (seen !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = index;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %2d length %4d %s pass, %s", chain, length[chain],
                 invert[chain] ? "inverted" : "true    ", marker_seen(chain));
      end else begin
        failed++;
        $display("chain %2d length %4d %s FAIL, %0d of %0d bits wrong from bit %0d, %s", chain,
                 length[chain], invert[chain] ? "inverted" : "true    ", wrong, PATTERN_BITS,
                 first_wrong, marker_seen(chain));
      end
    end

    $display("scan shift: %0d cycles at 100 MHz, %0d of %0d chains failed", cycles, failed, CHAINS);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * (LONGEST_CHAIN + PATTERN_BITS + MARGIN + 100));
    $fatal(1, "scan shift: time-out");
  end

endmodule
