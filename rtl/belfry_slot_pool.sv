// Replay slots of one lane, offered lowest free first
module belfry_slot_pool (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        take,
  input  logic        free,
  input  logic [5:0]  free_index,
  output logic        offer_valid,
  output logic [5:0]  offer_index,
  output logic [63:0] allocated,
  output logic        idle
);

  // Lowest set bit of eight; the top bit is never looked at, as it is the answer when the
  // seven below are clear
  function automatic logic [2:0] first_of_eight(input logic [6:0] bits);
    logic [2:0] half;
    logic       even;
    logic [2:0] index;

    index[2] = ~|bits[3:0];
    half = index[2] ? bits[6:4] : bits[2:0];
    index[1] = ~|half[1:0];
    even = index[1] ? half[2] : half[0];
    index[0] = ~even;
    return index;
  endfunction

  logic [63:0] taken;
  logic [63:0] freed;
  logic [63:0] available;
  logic        next_valid;
  logic [5:0]  next_index;

  always_comb begin
    taken = '0;
    freed = '0;
    taken[offer_index] = take & offer_valid;
    freed[free_index] = free;
  end

  // The next offer is searched without the current one, and take only picks between the two
  assign available = ~allocated & ~(offer_valid ? 64'(1) << offer_index : '0);

  // Lowest available slot, searched by groups of eight to keep the search shallow
  always_comb begin
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;

    for (int index = 0; index < 8; index++) begin
      group_any[index] = |available[8*index +: 8];
      group_first[index] = first_of_eight(available[8*index +: 7]);
    end
    group = first_of_eight(group_any[6:0]);
    next_valid = |group_any;
    next_index = {group, group_first[group]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      allocated <= '0;
      offer_valid <= 1'b0;
    end else begin
      allocated <= (allocated | taken) & ~freed;
      if (take || !offer_valid) begin
        offer_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !offer_valid) begin
      offer_index <= next_index;
    end
  end

  assign idle = allocated == '0;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(take && !offer_valid));
      assert (!(free && !allocated[free_index]));
    end
  end

endmodule
