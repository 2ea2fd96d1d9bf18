// Miss decision for the hits that leave the lanes in cycle 13.
// A done hit frees its references, and every hit that is not done is parked. At most one
// lane a cycle tries to take entries for all of its lines, against the table as it stands
// in this cycle, and either gets them all or none. A hit that fails becomes the priority
// holder if there is none, and while a holder exists no other hit may allocate.
module belfry_miss_alloc
  import belfry_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_rst,
  input  logic [LANES-1:0]                           a13_valid,
  input  logic [LANES-1:0]                           a13_done,
  input  logic [LANES-1:0]                           a13_holds,
  input  logic [LANES-1:0][SLOT_BITS-1:0]            a13_slot,
  input  logic [LANES-1:0][BANKS-1:0]                a13_mask,
  input  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a13_line,
  input  logic [LANES-1:0][BANKS-1:0]                a13_hit,
  input  logic [LANES-1:0][BANKS-1:0]                a13_way,
  input  logic [ENTRIES-1:0]                         entry_valid,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0]          entry_line,
  input  logic [ENTRIES-1:0]                         entry_way,
  input  logic [ENTRIES-1:0][7:0]                    entry_references,
  output logic [ENTRIES-1:0]                         create,
  output logic [ENTRIES-1:0][LINE_BITS-1:0]          create_line,
  output logic [ENTRIES-1:0]                         create_way,
  output logic [ENTRIES-1:0]                         create_present,
  output logic [ENTRIES-1:0]                         joins,
  output logic [LANES-1:0][ENTRIES-1:0]              leaves,
  output logic [ENTRIES-1:0]                         frees,
  output logic [LANES-1:0]                           park,
  output logic [LANES-1:0]                           park_holds,
  output logic [LANES-1:0][ENTRIES-1:0]              park_wait,
  output logic [LANES-1:0]                           park_retry,
  output logic [LANES-1:0]                           park_leader,
  output logic                                       holder_valid,
  output logic [SLOT_BITS-1:0]                       holder_slot,
  output logic                                       wake_release,
  output logic                                       wake_clear
);

  logic [LANES-1:0][BANKS-1:0][ENTRIES-1:0] set_match;
  logic [LANES-1:0][BANKS-1:0][ENTRIES-1:0] line_match;
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0]   same_line;
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0]   same_set;

  // Lines against the table and against each other
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_match
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        assign set_match[lane][bank][index] = entry_valid[index]
            & (entry_line[index][SET_BITS-1:0] == a13_line[lane][bank][SET_BITS-1:0]);
        assign line_match[lane][bank][index] = set_match[lane][bank][index]
            & (entry_line[index][LINE_BITS-1:SET_BITS] == a13_line[lane][bank][LINE_BITS-1:SET_BITS]);
      end
      for (genvar other = 0; other < BANKS; other++) begin : g_other
        assign same_line[lane][bank][other] = a13_line[lane][bank] == a13_line[lane][other];
        assign same_set[lane][bank][other] =
            a13_line[lane][bank][SET_BITS-1:0] == a13_line[lane][other][SET_BITS-1:0];
      end
    end
  end

  // Done hits give back their references
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leave
    always_comb begin
      leaves[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (a13_mask[lane][bank]) begin
          leaves[lane] = leaves[lane] | line_match[lane][bank];
        end
      end
      if (!(a13_valid[lane] && a13_done[lane] && a13_holds[lane])) begin
        leaves[lane] = '0;
      end
    end
  end

  // Which lane allocates
  logic                 turn;
  logic [LANES-1:0]     missed;
  logic [LANES-1:0]     is_holder;
  logic                 contest;
  logic                 lane_select;
  logic [LANES-1:0]     allocating;
  logic                 blocked;
  logic                 attempt;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_role
    assign missed[lane] = a13_valid[lane] & ~a13_done[lane];
    assign is_holder[lane] = holder_valid & (holder_slot == a13_slot[lane]);
  end

  assign contest = missed[0] & missed[1];
  assign lane_select = contest ? is_holder[1] | (~is_holder[0] & turn) : missed[1];
  assign allocating[0] = missed[0] & ~lane_select;
  assign allocating[1] = missed[1] & lane_select;
  assign blocked = holder_valid & ~is_holder[lane_select];
  assign attempt = (missed[0] | missed[1]) & ~blocked;

  // The allocating hit
  logic [BANKS-1:0]                 mask;
  logic [BANKS-1:0][LINE_BITS-1:0]  line;
  logic [BANKS-1:0]                 hit;
  logic [BANKS-1:0]                 way;
  logic [BANKS-1:0][ENTRIES-1:0]    entry_match;
  logic [BANKS-1:0][ENTRIES-1:0]    entry_set_match;
  logic [BANKS-1:0][BANKS-1:0]      line_equal;
  logic [BANKS-1:0][BANKS-1:0]      set_equal;

  assign mask = a13_mask[lane_select];
  assign line = a13_line[lane_select];
  assign hit = a13_hit[lane_select];
  assign way = a13_way[lane_select];
  assign entry_match = line_match[lane_select];
  assign entry_set_match = set_match[lane_select];
  assign line_equal = same_line[lane_select];
  assign set_equal = same_set[lane_select];

  // Per distinct line: join, present, or missing with a victim way
  logic [BANKS-1:0] first;
  logic [BANKS-1:0] exists;
  logic [BANKS-1:0] reserved0;
  logic [BANKS-1:0] reserved1;
  logic [BANKS-1:0] fresh;
  logic [BANKS-1:0] present;
  logic [BANKS-1:0] absent;
  logic [BANKS-1:0] stale;
  logic [BANKS-1:0] unfit;
  logic [BANKS-1:0] victim;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first[bank] = mask[bank];
      for (int other = 0; other < bank; other++) begin
        if (mask[other] && line_equal[other][bank]) begin
          first[bank] = 1'b0;
        end
      end
      exists[bank] = |entry_match[bank];
      reserved0[bank] = |(entry_set_match[bank] & ~entry_way);
      reserved1[bank] = |(entry_set_match[bank] & entry_way);
      fresh[bank] = first[bank] & ~exists[bank];
      present[bank] = fresh[bank] & hit[bank];
      absent[bank] = fresh[bank] & ~hit[bank];
      stale[bank] = present[bank] & (way[bank] ? reserved1[bank] : reserved0[bank]);
    end
  end

  // Both missing lines of one set see the same free ways, so the first takes the lower one
  // and the second the upper one; no footprint has three lines in one set.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic used0;
      logic used1;
      logic free0;
      logic free1;
      logic [1:0] earlier;

      used0 = 1'b0;
      used1 = 1'b0;
      earlier = '0;
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank && present[other] && set_equal[bank][other]) begin
          used0 = used0 | ~way[other];
          used1 = used1 | way[other];
        end
        if (other < bank && absent[other] && set_equal[bank][other]) begin
          earlier = earlier == 2'd0 ? 2'd1 : 2'd2;
        end
      end
      free0 = ~reserved0[bank] & ~used0;
      free1 = ~reserved1[bank] & ~used1;
      victim[bank] = earlier != 2'd0 || !free0;
      case (earlier)
        2'd0:    unfit[bank] = absent[bank] & ~(free0 | free1);
        2'd1:    unfit[bank] = absent[bank] & ~(free0 & free1);
        default: unfit[bank] = absent[bank];
      endcase
    end
  end

  // Free entries, the k-th new line taking the k-th free entry
  logic [ENTRIES-1:0]              vacant;
  logic [BANKS-1:0][ENTRIES-1:0]   vacant_rank;
  logic [2:0]                      vacant_count;
  logic [2:0]                      fresh_count;
  logic [BANKS-1:0][1:0]           order;
  logic [ENTRIES-1:0][BANKS-1:0]   source;
  logic                            short;
  logic                            success;

  assign vacant = ~entry_valid;

  always_comb begin
    logic [2:0] seen;

    seen = '0;
    vacant_rank = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (vacant[index] && seen < 3'd4) begin
        vacant_rank[seen[1:0]][index] = 1'b1;
        seen = seen + 3'd1;
      end
    end
    vacant_count = seen;
  end

  always_comb begin
    logic [2:0] count;

    count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      order[bank] = count[1:0];
      count = count + 3'(fresh[bank]);
    end
    fresh_count = count;
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        source[index][bank] = fresh[bank] & vacant_rank[order[bank]][index];
      end
    end
  end


  // Table updates
  logic [ENTRIES-1:0] joined;
  logic [ENTRIES-1:0] last_reference;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      joined[index] = 1'b0;
      create_line[index] = '0;
      create_way[index] = 1'b0;
      create_present[index] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        joined[index] = joined[index] | (mask[bank] & entry_match[bank][index]);
        if (source[index][bank]) begin
          create_line[index] = create_line[index] | line[bank];
          create_way[index] = create_way[index] | (present[bank] ? way[bank] : victim[bank]);
          create_present[index] = create_present[index] | present[bank];
        end
      end
      last_reference[index] = entry_valid[index] & (
          (entry_references[index] == 8'd1 && (leaves[0][index] ^ leaves[1][index]))
          || (entry_references[index] == 8'd2 && leaves[0][index] && leaves[1][index]));
    end
  end

  // An entry whose last reference leaves now is released even if the hit wants it; the hit
  // retries instead, so that no release waits for the outcome of the decision.
  assign short = fresh_count > vacant_count;
  assign success = attempt & ~short & ~|stale & ~|unfit & ~|(joined & last_reference);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      create[index] = success & |source[index];
      joins[index] = success & joined[index];
    end
  end

  assign frees = last_reference;

  // Wakes: the holder waits for a release, every other retry for the holder to clear.
  // They reach the parked hits a cycle late, which still covers every hit decided in
  // this cycle, since such a hit is in its park queue from the next cycle on.
  logic holder_done;
  logic holder_clear;

  assign holder_done = |(a13_valid & a13_done & is_holder);
  assign holder_clear = holder_done | (success & is_holder[lane_select]);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wake_release <= 1'b0;
      wake_clear <= 1'b0;
    end else begin
      wake_release <= |frees;
      wake_clear <= holder_clear;
    end
  end

  // Parked hits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_park
    assign park[lane] = missed[lane];
    assign park_holds[lane] = allocating[lane] & success;
    assign park_wait[lane] = allocating[lane] & success ? joined | create : '0;
    assign park_retry[lane] = allocating[lane] & ~success;
    assign park_leader[lane] = allocating[lane] & ~blocked & ~success;
  end

  // Priority holder and lane turn
  always_ff @(posedge clk) begin
    if (core_rst) begin
      holder_valid <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (holder_clear) begin
        holder_valid <= 1'b0;
      end else if (attempt && !success && !holder_valid) begin
        holder_valid <= 1'b1;
      end
      if (contest && !is_holder[0] && !is_holder[1]) begin
        turn <= ~turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (attempt && !success && !holder_valid) begin
      holder_slot <= a13_slot[lane_select];
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(missed[lane] && a13_holds[lane]));
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (!(a13_valid[lane] && a13_done[lane] && a13_holds[lane] && a13_mask[lane][bank]
                    && !(|line_match[lane][bank])));
        end
      end
      for (int index = 0; index < ENTRIES; index++) begin
        assert (!(entry_valid[index] && entry_references[index] == 8'd1 && leaves[0][index]
                  && leaves[1][index]));
      end
    end
  end

endmodule
