// Carry-save reduction of a set of rows to KEEP rows with the same sum
module belfry_lane_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int KEEP = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0] reduced_rows
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    for (int level = 0; level < 64; level++) begin
      if (rows_at(level) <= KEEP) begin
        return level;
      end
    end
    return 64;
  endfunction

  localparam int LEVELS = level_count();

  // Each level turns every group of three rows into two, mod 2^WIDTH
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_at(level + 1);

    logic [IN-1:0][WIDTH-1:0] source;
    logic [OUT-1:0][WIDTH-1:0] reduced;

    if (level == 0) begin : g_first
      assign source = rows;
    end else begin : g_later
      assign source = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = source[3*group];
      assign second = source[3*group+1];
      assign third = source[3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = majority << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < IN; rest++) begin : g_pass
      assign reduced[rest-GROUPS] = source[rest];
    end
  end

  assign reduced_rows = g_level[LEVELS-1].reduced;

endmodule
