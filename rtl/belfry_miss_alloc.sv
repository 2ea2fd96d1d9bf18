// Miss decision for the hits that leave the lanes in cycle 13.
// A done hit frees its references, and at most one lane a cycle tries to take entries for all
// of its lines, getting them all or none. A hit that fails becomes the priority holder if there
// is none, and its lines' sets and count are recorded. While the holder has a record, no other
// hit may join or allocate in its sets or leave fewer free entries than it has lines; a hit held
// back or failing behind the holder becomes a candidate, and a cleared holder hands the priority
// to the next candidate in slot order, so no slot can pass a waiting hit twice.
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
  input  logic [LANES-1:0][BANKS-1:0]                a13_fill_way,
  input  logic [LANES-1:0]                           a12_valid,
  input  logic [LANES-1:0][BANKS-1:0]                a12_mask,
  input  logic [LANES-1:0][BANKS-1:0][LINE_BITS-1:0] a12_line,
  input  logic                                       scan_en,
  input  logic [ENTRIES-1:0]                         entry_valid,
  input  logic [ENTRIES-1:0][LINE_BITS-1:0]          entry_line,
  input  logic [ENTRIES-1:0]                         entry_way,
  input  logic [ENTRIES-1:0][7:0]                    entry_references,
  input  logic [SLOTS-1:0]                           slot_allocated,
  output logic [ENTRIES-1:0]                         create,
  output logic [ENTRIES-1:0][LINE_BITS-1:0]          create_line,
  output logic [ENTRIES-1:0]                         create_way,
  output logic [ENTRIES-1:0]                         create_present,
  output logic [ENTRIES-1:0]                         joins,
  output logic [LANES-1:0][ENTRIES-1:0]              leaves,
  output logic [ENTRIES-1:0]                         frees,
  output logic                                       commit,
  output logic [LANES-1:0]                           park,
  output logic [LANES-1:0]                           park_allocating,
  output logic [LANES-1:0][ENTRIES-1:0]              park_wait,
  output logic [LANES-1:0]                           park_leader,
  output logic                                       holder_valid,
  output logic [SLOT_BITS-1:0]                       holder_slot,
  output logic                                       wake_release,
  output logic                                       wake_clear
);

  typedef struct packed {
    logic [BANKS-1:0][ENTRIES-1:0] line;
    logic [BANKS-1:0][ENTRIES-1:0] set;
    logic [BANKS-1:0]              first;
    logic [BANKS-1:0][BANKS-1:0]   same_set;
    logic                          in_record;
    logic                          in_decided;
  } early_t;

  logic [LANES-1:0][BANKS-1:0][ENTRIES-1:0] set_match;
  logic [LANES-1:0][BANKS-1:0][ENTRIES-1:0] line_match;
  logic [LANES-1:0][BANKS-1:0]              first_line;
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0]   same_set;
  logic [BANKS-1:0][LINE_BITS-1:0]          line;
  logic [ENTRIES-1:0][BANKS-1:0]            source;
  logic                                     lane_select;
  logic [BANKS-1:0]                         fresh;
  logic [LANES-1:0][BANKS-1:0]              lane_fresh;
  logic [LANES-1:0][BANKS-1:0][1:0]         lane_order;
  logic [BANKS-1:0][1:0]                    order;
  logic [ENTRIES-1:0]                       vacant;
  logic [BANKS-1:0][ENTRIES-1:0]            vacant_rank;
  logic [ENTRIES-1:0][BANKS-1:0]            vacant_rank_of;
  logic [3:0]                               vacant_count;
  logic [7:0]                               vacant_wide;
  logic [LANES-1:0]                         in_record;
  logic [LANES-1:0]                         in_decided;

  // Holder's record: the sets of its distinct lines and their count
  logic                                     record_valid;
  logic                                     record_fresh;
  logic [BANKS-1:0][SET_BITS-1:0]           record_set;
  logic [BANKS-1:0]                         record_use;
  logic [BANKS:1]                           record_lines;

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

  // Lowest set bit of 128, by groups of eight and halves to keep the search shallow
  function automatic logic [7:0] first_of_128(input logic [127:0] bits);
    logic [1:0][7:0]      group_any;
    logic [1:0][7:0][2:0] group_first;
    logic [1:0][2:0]      group;
    logic [1:0][5:0]      lowest;

    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 8; index++) begin
        group_any[half][index] = |bits[64*half+8*index +: 8];
        group_first[half][index] = first_of_eight(bits[64*half+8*index +: 7]);
      end
      group[half] = first_of_eight(group_any[half][6:0]);
      lowest[half] = {group[half], group_first[half][group[half]]};
    end
    return |group_any[0] ? {1'b1, 1'b0, lowest[0]} : {|group_any[1], 1'b1, lowest[1]};
  endfunction

  // Early matches: the lines that reach A13 in the next cycle against the table. A vacant
  // entry is matched against the line that this cycle's allocating hit gives it by its rank
  // among the vacant entries; if the attempt fails, the entry stays vacant and the match is
  // unused. Both lanes' reports are compared, and the allocating lane's results are picked
  // after the compare.
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0] fresh_rank;

  always_comb begin
    for (int other_lane = 0; other_lane < LANES; other_lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int rank = 0; rank < BANKS; rank++) begin
          fresh_rank[other_lane][rank][bank] = lane_fresh[other_lane][bank]
              & (lane_order[other_lane][bank] == 2'(rank));
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_early
    early_t early;
    early_t matched;
    logic   early_clk;

    always_comb begin
      logic [LANES-1:0][BANKS-1:0] report_set;
      logic [LANES-1:0][BANKS-1:0] report_line;
      logic [LANES-1:0][BANKS-1:0] lane_rank_set;
      logic [LANES-1:0][BANKS-1:0] lane_rank_line;
      logic [BANKS-1:0]            rank_set;
      logic [BANKS-1:0]            rank_line;
      logic                        table_set;
      logic                        table_line;

      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other_lane = 0; other_lane < LANES; other_lane++) begin
          for (int other = 0; other < BANKS; other++) begin
            report_set[other_lane][other] = a13_line[other_lane][other][SET_BITS-1:0]
                == a12_line[lane][bank][SET_BITS-1:0];
            report_line[other_lane][other] = report_set[other_lane][other]
                & (a13_line[other_lane][other][LINE_BITS-1:SET_BITS]
                   == a12_line[lane][bank][LINE_BITS-1:SET_BITS]);
          end
        end
        // Each lane's ranks first, and the allocating lane picked last, as it comes late
        for (int rank = 0; rank < BANKS; rank++) begin
          for (int other_lane = 0; other_lane < LANES; other_lane++) begin
            lane_rank_set[other_lane][rank] = |(fresh_rank[other_lane][rank] & report_set[other_lane]);
            lane_rank_line[other_lane][rank] = |(fresh_rank[other_lane][rank] & report_line[other_lane]);
          end
          rank_set[rank] = lane_rank_set[lane_select][rank];
          rank_line[rank] = lane_rank_line[lane_select][rank];
        end
        for (int other = 0; other < BANKS; other++) begin
          early.same_set[bank][other] =
              a12_line[lane][bank][SET_BITS-1:0] == a12_line[lane][other][SET_BITS-1:0];
        end
        for (int index = 0; index < ENTRIES; index++) begin
          table_set = entry_line[index][SET_BITS-1:0] == a12_line[lane][bank][SET_BITS-1:0];
          table_line = table_set
              & (entry_line[index][LINE_BITS-1:SET_BITS] == a12_line[lane][bank][LINE_BITS-1:SET_BITS]);
          early.set[bank][index] = vacant[index] ? |(vacant_rank_of[index] & rank_set) : table_set;
          early.line[bank][index] = vacant[index] ? |(vacant_rank_of[index] & rank_line) : table_line;
        end
        early.first[bank] = a12_mask[lane][bank];
        for (int other = 0; other < bank; other++) begin
          if (a12_mask[lane][other] && a12_line[lane][other] == a12_line[lane][bank]) begin
            early.first[bank] = 1'b0;
          end
        end
      end

      // Against the holder's record, and against the hit decided now, which takes the record
      // if it fails
      early.in_record = 1'b0;
      early.in_decided = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          if (a12_mask[lane][bank] && record_use[other]
              && record_set[other] == a12_line[lane][bank][SET_BITS-1:0]) begin
            early.in_record = 1'b1;
          end
          if (a12_mask[lane][bank] && a13_mask[lane_select][other]
              && a13_line[lane_select][other][SET_BITS-1:0] == a12_line[lane][bank][SET_BITS-1:0]) begin
            early.in_decided = 1'b1;
          end
        end
      end
    end

    belfry_clock_gate u_gate (
      .clk        (clk),
      .enable     (a12_valid[lane]),
      .test_enable(scan_en),
      .gated_clk  (early_clk)
    );

    always_ff @(posedge early_clk) begin
      matched <= early;
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign line_match[lane][bank] = entry_valid & matched.line[bank];
      assign set_match[lane][bank] = entry_valid & matched.set[bank];
    end

    assign first_line[lane] = matched.first;
    assign same_set[lane] = matched.same_set;
    assign in_record[lane] = matched.in_record;
    assign in_decided[lane] = matched.in_decided;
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
  logic [LANES-1:0]     allocating;
  logic [LANES-1:0]     held;
  logic [LANES-1:0]     holder_short;
  logic                 claim;
  logic                 blocked;
  logic                 attempt;
  logic [SLOTS-1:0]     candidate;
  logic                 handoff_pending;
  logic                 handoff_found;
  logic                 handoff_take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_role
    assign missed[lane] = a13_valid[lane] & ~a13_done[lane];
    assign is_holder[lane] = holder_valid & (holder_slot == a13_slot[lane]);
  end

  assign contest = missed[0] & missed[1];
  assign lane_select = contest ? is_holder[1] | (~is_holder[0] & turn) : missed[1];
  assign allocating[0] = missed[0] & ~lane_select;
  assign allocating[1] = missed[1] & lane_select;
  // A hit is held back by the holder's record, or by a hand-off that still has a candidate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    logic in_sets;

    assign in_sets = record_fresh ? in_decided[lane] : in_record[lane];
    assign held[lane] = holder_valid & ~is_holder[lane] & record_valid
        & (in_sets | holder_short[lane]);
  end

  assign claim = ~holder_valid & ~handoff_take;

  // The lane that lost the contest replays at once. With no holder and no hand-off to make it
  // takes the priority, without a record, so that the alternation cannot pass it without
  // bound; the allocating hit then fails behind it. Not waiting for the outcome keeps the
  // decision off the holder's slot.
  logic [LANES-1:0] loser;
  logic             loser_claim;

  assign loser = missed & ~allocating;
  assign loser_claim = contest & claim & ~(handoff_pending & handoff_found);
  assign blocked = held[lane_select] | (handoff_pending & handoff_found);
  assign attempt = (missed[0] | missed[1]) & ~blocked;

  // Free entries, the k-th new line taking the k-th free entry
  assign vacant = ~entry_valid;

  // Counts of free entries up to four, kept as thermometers (bit k set: more than k), by groups
  // of four entries, so that no carry chain runs through all sixteen
  function automatic logic [3:0] add_counts(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] first_at;
    logic [4:0] second_at;
    logic [3:0] total;

    first_at = {first, 1'b1};
    second_at = {second, 1'b1};
    for (int count = 1; count <= 4; count++) begin
      total[count-1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        total[count-1] = total[count-1] | (first_at[part] & second_at[count-part]);
      end
    end
    return total;
  endfunction

  // The same up to eight, for the entries that the holder keeps
  function automatic logic [7:0] add_wide(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] first_at;
    logic [8:0] second_at;
    logic [7:0] total;

    first_at = {first, 1'b1};
    second_at = {second, 1'b1};
    for (int count = 1; count <= 8; count++) begin
      total[count-1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        total[count-1] = total[count-1] | (first_at[part] & second_at[count-part]);
      end
    end
    return total;
  endfunction

  always_comb begin
    logic [3:0][3:0] group_total;
    logic [3:0][3:0] group_offset;
    logic [3:0]      below;
    logic [3:0]      preceding;

    for (int group = 0; group < 4; group++) begin
      group_total[group] = add_counts(
          add_counts({3'b0, vacant[4*group]}, {3'b0, vacant[4*group+1]}),
          add_counts({3'b0, vacant[4*group+2]}, {3'b0, vacant[4*group+3]}));
    end
    group_offset[0] = '0;
    group_offset[1] = group_total[0];
    group_offset[2] = add_counts(group_total[0], group_total[1]);
    group_offset[3] = add_counts(group_offset[2], group_total[2]);
    vacant_count = add_counts(group_offset[2], add_counts(group_total[2], group_total[3]));
    vacant_wide = add_wide(add_wide({4'b0, group_total[0]}, {4'b0, group_total[1]}),
                           add_wide({4'b0, group_total[2]}, {4'b0, group_total[3]}));

    for (int index = 0; index < ENTRIES; index++) begin
      preceding = '0;
      for (int lower = 4 * (index / 4); lower < index; lower++) begin
        preceding = add_counts(preceding, {3'b0, vacant[lower]});
      end
      below = add_counts(group_offset[index / 4], preceding);
      for (int rank = 0; rank < BANKS; rank++) begin
        vacant_rank[rank][index] = vacant[index] & (rank == 0 ? 1'b1 : below[rank-1]) & ~below[rank];
        vacant_rank_of[index][rank] = vacant_rank[rank][index];
      end
    end
  end

  // Free entries beyond the holder's lines: bit 0 set when at least as many are free as it has
  // lines, bit k when more than k - 1 remain beyond them
  logic [4:0] spare;

  always_comb begin
    spare = '0;
    for (int lines = 1; lines <= BANKS; lines++) begin
      for (int bit_index = 0; bit_index <= BANKS; bit_index++) begin
        spare[bit_index] = spare[bit_index] | (record_lines[lines] & vacant_wide[bit_index+lines-1]);
      end
    end
  end

  // Both lanes' hits are looked at side by side, and the allocating lane's results are
  // picked at the end, which keeps the holder compare off the long paths. Per distinct line
  // of a hit: join, present, or missing with a victim way.
  logic [ENTRIES-1:0]               last_reference;
  logic [LANES-1:0][BANKS-1:0]      lane_present;
  logic [LANES-1:0][BANKS-1:0]      lane_absent;
  logic [LANES-1:0][BANKS-1:0]      lane_stale;
  logic [LANES-1:0][BANKS-1:0]      lane_unfit;
  logic [LANES-1:0][BANKS-1:0]      lane_victim;
  logic [LANES-1:0]                 lane_short;
  logic [LANES-1:0][ENTRIES-1:0]    lane_joined;
  logic [LANES-1:0]                 lane_fits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_analysis
    logic [BANKS-1:0] exists;
    logic [BANKS-1:0] reserved0;
    logic [BANKS-1:0] reserved1;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        exists[bank] = |line_match[lane][bank];
        reserved0[bank] = |(set_match[lane][bank] & ~entry_way);
        reserved1[bank] = |(set_match[lane][bank] & entry_way);
        lane_fresh[lane][bank] = first_line[lane][bank] & ~exists[bank];
        lane_present[lane][bank] = lane_fresh[lane][bank] & a13_hit[lane][bank];
        lane_absent[lane][bank] = lane_fresh[lane][bank] & ~a13_hit[lane][bank];
        lane_stale[lane][bank] = lane_present[lane][bank]
            & (a13_way[lane][bank] ? reserved1[bank] : reserved0[bank]);
      end
    end

    // A missing line takes a free way, the empty one if the set holds one line, so that a set
    // keeps two lines. A second missing line of the same set needs both ways free and takes
    // the one the first left; no footprint has three lines in one set.
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic used0;
        logic used1;
        logic free0;
        logic free1;
        logic [1:0] earlier;
        logic earlier_way;

        used0 = 1'b0;
        used1 = 1'b0;
        earlier = '0;
        earlier_way = 1'b0;
        for (int other = 0; other < BANKS; other++) begin
          if (other != bank && lane_present[lane][other] && same_set[lane][bank][other]) begin
            used0 = used0 | ~a13_way[lane][other];
            used1 = used1 | a13_way[lane][other];
          end
          if (other < bank && lane_absent[lane][other] && same_set[lane][bank][other]) begin
            earlier = earlier == 2'd0 ? 2'd1 : 2'd2;
            earlier_way = a13_fill_way[lane][other];
          end
        end
        free0 = ~reserved0[bank] & ~used0;
        free1 = ~reserved1[bank] & ~used1;
        if (earlier != 2'd0) begin
          lane_victim[lane][bank] = ~earlier_way;
        end else begin
          lane_victim[lane][bank] = ~free0 | (free1 & a13_fill_way[lane][bank]);
        end
        case (earlier)
          2'd0:    lane_unfit[lane][bank] = lane_absent[lane][bank] & ~(free0 | free1);
          2'd1:    lane_unfit[lane][bank] = lane_absent[lane][bank] & ~(free0 & free1);
          default: lane_unfit[lane][bank] = lane_absent[lane][bank];
        endcase
      end
    end

    // New lines in order, and whether the free entries suffice
    always_comb begin
      logic [2:0] count;
      logic [3:0] wanted;

      count = '0;
      wanted = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_order[lane][bank] = count[1:0];
        count = count + 3'(lane_fresh[lane][bank]);
        wanted = add_counts(wanted, {3'b0, lane_fresh[lane][bank]});
      end
      lane_short[lane] = |(wanted & ~vacant_count);
      holder_short[lane] = ~spare[0] | |(wanted & ~spare[4:1]);
    end

    // An entry whose last reference leaves now is released even if the hit wants it; the
    // hit retries instead, so that no release waits for the outcome of the decision.
    always_comb begin
      lane_joined[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (a13_mask[lane][bank]) begin
          lane_joined[lane] = lane_joined[lane] | line_match[lane][bank];
        end
      end
    end

    assign lane_fits[lane] = ~lane_short[lane] & ~|lane_stale[lane] & ~|lane_unfit[lane]
        & ~|(lane_joined[lane] & last_reference);
  end

  // The allocating hit
  logic [BANKS-1:0]            way;
  logic [BANKS-1:0]            present;
  logic [BANKS-1:0]            victim;
  logic [ENTRIES-1:0]          joined;
  logic                        success;

  assign line = a13_line[lane_select];
  assign way = a13_way[lane_select];
  assign fresh = lane_fresh[lane_select];
  assign present = lane_present[lane_select];
  assign victim = lane_victim[lane_select];
  assign order = lane_order[lane_select];
  assign joined = lane_joined[lane_select];
  assign success = attempt & lane_fits[lane_select];

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        source[index][bank] = fresh[bank] & vacant_rank[order[bank]][index];
      end
    end
  end


  // Table updates

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      create_line[index] = '0;
      create_way[index] = 1'b0;
      create_present[index] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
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

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      create[index] = |source[index];
      joins[index] = joined[index];
    end
  end

  // The table and the park queues take the outcome as a registered commit, so that success
  // drives few loads late in the cycle
  assign commit = success;
  assign frees = last_reference;

  // Wakes: the holder waits for a release, every other retry for the hand-off.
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
      wake_clear <= handoff_take | (handoff_pending & ~handoff_found);
    end
  end

  // Parked hits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_park
    assign park[lane] = missed[lane];
    assign park_allocating[lane] = allocating[lane];
    assign park_wait[lane] = allocating[lane] ? joined | create : '0;
    assign park_leader[lane] = allocating[lane] & ~blocked & (is_holder[lane] | (claim & ~loser_claim));
  end

  // Priority holder and lane turn
  logic                 handoff_wait;
  logic [SLOT_BITS-1:0] next_slot;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      holder_valid <= 1'b0;
      handoff_pending <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (holder_clear) begin
        holder_valid <= 1'b0;
      end else if (handoff_take || (attempt && !success && claim && !contest) || loser_claim) begin
        holder_valid <= 1'b1;
      end
      handoff_pending <= holder_clear | handoff_wait;
      if (contest && !is_holder[0] && !is_holder[1]) begin
        turn <= ~turn;
      end
    end
  end

  // Record, taken from the holder's own failed attempt. Its fields are loaded in every cycle
  // without a record, so that only the valid bit waits for the outcome of the decision.
  logic record_take;
  logic record_next;

  assign record_take = attempt & ~success & (is_holder[lane_select] | (claim & ~loser_claim));
  assign record_next = ~(core_rst | holder_clear | handoff_take) & (record_valid | record_take);

  always_ff @(posedge clk) begin
    record_valid <= record_next;
    record_fresh <= record_next & ~record_valid;
  end

  always_ff @(posedge clk) begin
    if (!record_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        record_set[bank] <= a13_line[lane_select][bank][SET_BITS-1:0];
      end
      record_use <= first_line[lane_select];
      for (int lines = 1; lines <= BANKS; lines++) begin
        record_lines[lines] <= $countones(first_line[lane_select]) == lines;
      end
    end
  end

  // The slot is loaded in every cycle without a holder, as it is read only with holder_valid;
  // this keeps the outcome of the decision off its enable
  always_ff @(posedge clk) begin
    if (!holder_valid) begin
      holder_slot <= handoff_take ? next_slot : a13_slot[lane_select ^ contest];
    end
  end

  // Hand-off. Every cycle the next candidate after the slot that last received the priority is
  // searched and registered, and a cycle later it takes the priority unless it is at A13 or its
  // candidacy ended at A13 in one of the two cycles before. Allocation stays blocked until then.
  logic [SLOTS-1:0]                handoff_above;
  logic                            search_found;
  logic [SLOT_BITS-1:0]            search_slot;
  logic                            next_valid;
  logic                            next_dropped;
  logic                            next_at_a13;
  logic [LANES-1:0]                report_blocked;
  logic [LANES-1:0]                report_dropped;
  logic [LANES-1:0][SLOT_BITS-1:0] report_slot;
  logic [LANES-1:0]                earlier_dropped;
  logic [LANES-1:0][SLOT_BITS-1:0] earlier_slot;
  logic                            handed;
  logic [SLOT_BITS-1:0]            handed_slot;

  always_comb begin
    logic       found_upper;
    logic [6:0] lowest;
    logic [6:0] lowest_upper;

    {found_upper, lowest_upper} = first_of_128(candidate & handoff_above);
    {search_found, lowest} = first_of_128(candidate);
    search_slot = found_upper ? lowest_upper : lowest;
  end

  // Marks that are not yet in the candidates count, so that no hand-off is missed
  assign handoff_found = search_found | |report_blocked;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    next_slot <= search_slot;
  end

  always_comb begin
    next_dropped = 1'b0;
    next_at_a13 = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_dropped = next_dropped | (report_dropped[lane] & (report_slot[lane] == next_slot))
          | (earlier_dropped[lane] & (earlier_slot[lane] == next_slot));
      next_at_a13 = next_at_a13 | (a13_valid[lane] & (a13_slot[lane] == next_slot));
    end
  end

  assign handoff_take = handoff_pending & next_valid & ~next_dropped & ~next_at_a13;
  assign handoff_wait = handoff_pending & handoff_found & ~handoff_take;

  // A13 reports reach the candidates a cycle late, through plain flops, so that the decision
  // drives a few loads instead of every slot
  always_ff @(posedge clk) begin
    if (core_rst) begin
      report_blocked <= '0;
      report_dropped <= '0;
      earlier_dropped <= '0;
      handed <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        report_blocked[lane] <= (allocating[lane]
            & (blocked | (~success & ((holder_valid & ~is_holder[lane]) | loser_claim))))
            | (loser[lane] & (holder_valid | (handoff_pending & handoff_found)));
        report_dropped[lane] <= (a13_valid[lane] & a13_done[lane])
            | (allocating[lane] & ~blocked & (success | is_holder[lane] | (claim & ~loser_claim)));
      end
      earlier_dropped <= report_dropped;
      handed <= handoff_take;
    end
  end

  always_ff @(posedge clk) begin
    report_slot <= a13_slot;
    earlier_slot <= report_slot;
    handed_slot <= next_slot;
  end

  // Candidates
  logic [LANES-1:0][SLOTS-1:0] reported;
  logic [SLOTS-1:0]            dropping;

  always_comb begin
    dropping = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reported[lane] = '0;
      reported[lane][report_slot[lane]] = 1'b1;
      dropping = dropping | (reported[lane] & {SLOTS{report_dropped[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      candidate <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (reported[lane][slot] && report_blocked[lane]) begin
            candidate[slot] <= 1'b1;
          end
          if (reported[lane][slot] && report_dropped[lane]) begin
            candidate[slot] <= 1'b0;
          end
        end
        if (handed && handed_slot == SLOT_BITS'(slot)) begin
          candidate[slot] <= 1'b0;
        end
      end
    end
  end

  // Slots after the last one handed the priority
  logic above_clk;

  belfry_clock_gate u_above_gate (
    .clk        (clk),
    .enable     (handoff_take | core_rst),
    .test_enable(scan_en),
    .gated_clk  (above_clk)
  );

  always_ff @(posedge above_clk) begin
    if (core_rst) begin
      handoff_above <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        handoff_above[slot] <= SLOT_BITS'(slot) > next_slot;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(holder_valid && !slot_allocated[holder_slot]));
      assert (!(|(candidate & ~slot_allocated & ~dropping)));
      assert (!(holder_valid && handoff_pending));
      assert (!(handoff_take && !candidate[next_slot]));
      assert (!(record_valid && !holder_valid));
      assert (!(|candidate && !holder_valid && !handoff_pending));
      assert (!(success && holder_valid && record_valid && !is_holder[lane_select]
                && (record_fresh ? in_decided[lane_select] : in_record[lane_select])));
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
