// Replay slots of one lane, offered lowest free first
module belfry_slot_pool (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       take,
  input  logic       free,
  input  logic [5:0] free_index,
  output logic       offer_valid,
  output logic [5:0] offer_index,
  output logic       idle
);

  logic [63:0] allocated;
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

  always_comb begin
    next_valid = 1'b0;
    next_index = '0;
    for (int index = 63; index >= 0; index--) begin
      if (available[index]) begin
        next_valid = 1'b1;
        next_index = 6'(index);
      end
    end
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
