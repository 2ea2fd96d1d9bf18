// Queue with its head always in entry 0 and a bypass from the input.
// When the queue is empty the input word is offered in the cycle it arrives,
// and it is only written if it is not taken. A take shifts every entry by one.
// The take can come late in the cycle, so it only selects between the two
// prepared next values of each entry and drives the entries' clock enables.
module belfry_lane_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_data,
  input  logic                  take,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic empty;
  logic push;
  logic pop;

  assign empty = count == '0;
  assign out_valid = in_valid | ~empty;
  assign out_data = empty ? in_data : entry[0];
  assign pop = take & ~empty;
  assign push = in_valid & ~(take & empty);

  // Entries: without a pop the input goes to the first free entry, with a
  // pop every entry takes its successor and the input the last held one
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic at_free;
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] next;

    assign at_free = count == COUNT_BITS'(index);

    if (index == DEPTH - 1) begin : g_end
      assign shifted = in_data;
    end else begin : g_inner
      logic at_last;
      assign at_last = count == COUNT_BITS'(index + 1);
      assign shifted = at_last ? in_data : entry[index+1];
    end

    assign next = pop ? shifted : in_data;

    belfry_lane_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (pop | (push & at_free)),
      .d      (next),
      .q      (entry[index])
    );
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (core_rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
