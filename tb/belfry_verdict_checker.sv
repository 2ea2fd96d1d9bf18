// Verdict checker: predicts each hit's verdict and matches verdicts by IDs
module belfry_verdict_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [1:0]   hit_valid,
  input  logic [639:0] hit_data,
  input  logic [1:0]   hit_uncredited,
  input  logic [1:0]   hit_credit,
  input  logic [1:0]   verdict_valid,
  input  logic [127:0] verdict_data,
  input  logic         miss_valid,
  input  logic [22:0]  miss_line,
  input  logic [3:0]   miss_id,
  input  logic         fill_ready,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [63:0]  reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  import belfry_model::*;

  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY_BOUND = 18;

  typedef struct {
    int lane;
    logic [63:0] first;
    logic [63:0] second;
    longint cycle;
    bit measured;
    bit ahead;
  } expected_t;

  // Committed state, as hits after the last acknowledge see it
  logic [63:0] descriptor [128];
  bit known [128];
  logic [31:0] seed = '0;
  int unsigned generation = 0;

  // The access in flight, or one abandoned and not yet resolved
  bit staged = 0;
  logic [7:0] staged_address;
  logic [63:0] staged_value;
  int unsigned staged_generation;
  bit open = 0;
  bit uncertain = 0;
  realtime request_rise = -1.0;
  realtime request_fall = -1.0;
  realtime ack_rise = -1.0;
  bit undo_valid = 0;
  logic [7:0] undo_address;
  logic [63:0] undo_value;
  int unsigned undo_generation;

  // Hits waiting for verdicts, by ray_id
  expected_t pending [int];
  bit dropped [int];

  // Clocks and resets as seen here
  longint cycle = 0;
  realtime clk_period = 0.69;
  realtime cfg_period = 4.0;
  realtime last_edge = 0.0;
  int low_cycles = 0;
  int high_cycles = 0;
  bit armed = 0;
  bit cfg_armed = 0;
  int cfg_low_cycles = 0;
  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  bit credit_seen [2];

  // Measurement
  bit measuring = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_verdicts = 0;
  int lane_window_verdicts [2];
  bit window_bounded = 1;
  int latency_limit = LATENCY_BOUND;
  bit bound_old_state = 0;
  int ahead_verdicts = 0;
  int measured_worst = 0;
  int window_longest_wait = 0;
  int worst_latency = 0;
  int worst_ray = 0;
  int worst_lane = 0;
  longint worst_cycle = 0;
  int verdicts = 0;
  int accepted = 0;
  int hits = 0;
  int ambiguous = 0;
  int flushed = 0;
  int max_pending = 0;
  int mark_pending = 0;

  initial begin
    for (int g = 0; g < 128; g++) begin
      descriptor[g] = '0;
      known[g] = 0;
    end
    credit_seen[0] = 0;
    credit_seen[1] = 0;
    lane_window_verdicts[0] = 0;
    lane_window_verdicts[1] = 0;
  end

  // State changes from the register port
  task automatic stage(logic [7:0] address, logic [63:0] value);
    if (staged || uncertain)
      $fatal(1, "bench: a register change was staged while another is unresolved");
    staged = 1;
    staged_address = address;
    staged_value = value;
    staged_generation = generation;
  endtask

  task automatic stage_generation(int unsigned value);
    if (staged || uncertain)
      $fatal(1, "bench: a register change was staged while another is unresolved");
    staged = 1;
    staged_address = 8'd130;
    staged_value = '0;
    staged_generation = value;
  endtask

  function automatic void commit();
    undo_valid = 1;
    undo_address = staged_address;
    undo_generation = generation;
    if (staged_address < 128) begin
      undo_value = descriptor[staged_address];
      descriptor[staged_address] = staged_value;
      known[staged_address] = 1;
    end else if (staged_address == 128) begin
      undo_value = {32'd0, seed};
      seed = staged_value[31:0];
    end
    generation = staged_generation;
    staged = 0;
  endfunction

  // An abandoned change whose outcome a later read has shown
  task automatic resolve(bit applied);
    if (!uncertain)
      $fatal(1, "bench: nothing to resolve");
    if (applied)
      commit();
    else
      staged = 0;
    uncertain = 0;
    undo_valid = 0;
  endtask

  function automatic logic [63:0] predict(hit_t hit, bit overlay, logic [7:0] address,
                                          logic [63:0] value, int unsigned image);
    logic [63:0] used_descriptor;
    logic [31:0] used_seed;

    used_descriptor = descriptor[hit.geom_id];
    used_seed = seed;
    if (overlay && address == {1'b0, hit.geom_id})
      used_descriptor = value;
    if (overlay && address == 8'd128)
      used_seed = value[31:0];
    return verdict(hit, used_descriptor, used_seed, overlay ? image : generation);
  endfunction

  function automatic int pending_count();
    return pending.size();
  endfunction

  task automatic mark();
    mark_pending = pending.size();
  endtask

  // Without the bound, the window only counts verdicts, as where the lanes meet in a bank.
  // Where no queue can hold a backlog, the bound is the 16 cycles of the pipeline itself.
  task automatic start_window(longint first, longint last, bit bounded = 1, int limit = LATENCY_BOUND);
    window_start = first;
    window_end = last;
    window_verdicts = 0;
    lane_window_verdicts[0] = 0;
    lane_window_verdicts[1] = 0;
    window_bounded = bounded;
    latency_limit = limit;
    bound_old_state = 0;
    ahead_verdicts = 0;
    measured_worst = 0;
    window_longest_wait = 0;
    measuring = 1;
  endtask

  // Hits put on the pins during the window that still wait for their verdicts
  function automatic int window_pending();
    int count;
    count = 0;
    foreach (pending[ray])
      if (pending[ray].cycle >= window_start && pending[ray].cycle < window_end)
        count++;
    return count;
  endfunction

  task automatic stop_window();
    measuring = 0;
  endtask

  task automatic report_missing(int limit);
    int shown;
    shown = 0;
    foreach (pending[ray]) begin
      if (shown < limit)
        $display("  no verdict yet: lane %0d ray_id %h expected %h sent in cycle %0d",
                 pending[ray].lane, ray, pending[ray].first, pending[ray].cycle);
      shown++;
    end
  endtask

  // Register port events, printed with +trace_port
  bit trace = 0;

  initial
    trace = $test$plusargs("trace_port");

  always @(reg_req or reg_ack or cfg_rst_n or rst_n)
    if (trace)
      $display("port %0t: reg_req %b reg_ack %b cfg_rst_n %b rst_n %b", $realtime, reg_req, reg_ack, cfg_rst_n,
               rst_n);

  always @(posedge reg_req) begin
    open = 1;
    request_rise = $realtime;
    undo_valid = 0;
  end

  always @(negedge reg_req) begin
    request_fall = $realtime;
    if (open && staged)
      uncertain = 1;
    open = 0;
  end

  always @(posedge reg_ack) begin
    if (cfg_armed && reg_req !== 1'b1 && request_fall < $realtime)
      bench_error($sformatf("register port: reg_ack rose at %0t while reg_req was low (abandoned access acknowledged)", $realtime));
    if (open) begin
      ack_rise = $realtime;
      if (staged && !uncertain)
        commit();
      open = 0;
    end
  end

  always @(negedge rst_n)
    core_fall = $realtime;

  always @(posedge rst_n)
    core_rise = $realtime;

  // Register port rules in cfg_clk, reg_ack read between edges
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_cycles++;
      if (cfg_low_cycles >= 3)
        cfg_armed = 1;
    end else begin
      cfg_low_cycles = 0;
    end
  end

  always @(negedge cfg_clk) begin
    realtime now;

    now = $realtime;
    if (cfg_armed && $isunknown(reg_ack))
      bench_error($sformatf("register port: reg_ack is unknown at %0t", now));
    if (reg_ack === 1'b1 && cfg_low_cycles >= 3)
      bench_error($sformatf("register port: reg_ack high at %0t while cfg_rst_n has been low for %0d cycles", now, cfg_low_cycles));
    if (reg_ack === 1'b1 && armed && core_fall >= 0.0) begin
      if (rst_n !== 1'b1 && now >= core_fall + 3.5 * cfg_period + clk_period)
        bench_error($sformatf("register port: reg_ack high at %0t while the core is in reset (rst_n fell at %0t)", now, core_fall));
      if (rst_n === 1'b1 && core_rise > core_fall && now <= core_rise + CLEAR_CYCLES * clk_period)
        bench_error($sformatf("register port: reg_ack high at %0t before the tag clear can have finished (rst_n rose at %0t)",
               now, core_rise));
    end
  end

  // Core channels
  always @(posedge clk) begin
    hit_t hit;
    expected_t entry;
    logic [63:0] seen;
    logic [63:0] word;
    realtime driven;
    int ray;
    int latency;
    bit closed;
    bit clearing;

    cycle++;
    driven = last_edge;
    last_edge = $realtime;

    // Reset windows
    if (rst_n !== 1'b1) begin
      low_cycles++;
      high_cycles = 0;
      if (low_cycles == 1)
        seed = '0;
      if (low_cycles >= 4)
        armed = 1;
    end else begin
      if (high_cycles == 0 && low_cycles > 0) begin
        credit_seen[0] = 0;
        credit_seen[1] = 0;
      end
      high_cycles++;
      low_cycles = 0;
    end
    closed = armed && low_cycles >= 4;
    clearing = armed && high_cycles > 0 && high_cycles <= CLEAR_CYCLES;

    if (armed && $isunknown({hit_credit, verdict_valid, miss_valid, fill_ready}))
      bench_error($sformatf("control outputs unknown in cycle %0d: hit_credit %b verdict_valid %b miss_valid %b fill_ready %b",
             cycle - 1, hit_credit, verdict_valid, miss_valid, fill_ready));
    if (closed && (hit_credit !== 2'b00 || verdict_valid !== 2'b00 || miss_valid !== 1'b0 || fill_ready !== 1'b0))
      bench_error($sformatf("channels open in cycle %0d during rst_n: hit_credit %b verdict_valid %b miss_valid %b fill_ready %b",
             cycle - 1, hit_credit, verdict_valid, miss_valid, fill_ready));
    if (clearing && (hit_credit !== 2'b00 || fill_ready !== 1'b0 || verdict_valid !== 2'b00 || miss_valid !== 1'b0))
      bench_error($sformatf("channels open in cycle %0d, %0d cycles after rst_n rose, before the tag clear can have finished: hit_credit %b fill_ready %b verdict_valid %b miss_valid %b",
             cycle - 1, high_cycles, hit_credit, fill_ready, verdict_valid, miss_valid));
    if (miss_valid === 1'b1 && $isunknown({miss_line, miss_id}))
      bench_error($sformatf("miss request with unknown line or id in cycle %0d", cycle - 1));
    for (int lane = 0; lane < 2; lane++) begin
      if (hit_credit[lane] === 1'b1)
        credit_seen[lane] = 1;
      if (armed && high_cycles == CLEAR_CYCLES + 64 && !credit_seen[lane])
        bench_error($sformatf("lane %0d: no credit pulse %0d cycles after rst_n rose", lane, high_cycles));
    end

    // Verdicts on the pins in the cycle just ended
    for (int lane = 0; lane < 2; lane++) begin
      if (armed && verdict_valid[lane] === 1'b1) begin
        seen = verdict_data[64*lane +: 64];
        ray = int'(seen[23:0]);
        if ($isunknown(seen)) begin
          bench_error($sformatf("lane %0d: verdict with unknown bits %h in cycle %0d", lane, seen, cycle - 1));
        end else if (!pending.exists(ray)) begin
          if (dropped.exists(ray))
            bench_error($sformatf("lane %0d: verdict %h in cycle %0d for a hit that was sent without a credit", lane, seen, cycle - 1));
          else
            bench_error($sformatf("lane %0d: verdict %h in cycle %0d matches no hit waiting for one (unknown or repeated ray_id %h)",
                   lane, seen, cycle - 1, ray));
        end else begin
          entry = pending[ray];
          latency = int'(cycle - 1 - entry.cycle);
          if (entry.lane != lane)
            bench_error($sformatf("verdict %h for a lane %0d hit (ray_id %h, sent in cycle %0d) left on lane %0d in cycle %0d",
                   seen, entry.lane, ray, entry.cycle, lane, cycle - 1));
          else if (seen[62:0] != entry.first[62:0])
            bench_error($sformatf("lane %0d: verdict IDs %h differ from the hit's %h (ray_id %h, sent in cycle %0d)",
                   lane, seen[62:0], entry.first[62:0], ray, entry.cycle));
          else if (seen[63] != entry.first[63] && seen[63] != entry.second[63])
            bench_error($sformatf("lane %0d: wrong accept bit for ray_id %h prim_id %h geom_id %0d: expected %b, seen %b (hit in cycle %0d, verdict in cycle %0d)",
                   lane, ray, seen[55:24], seen[62:56], entry.first[63], seen[63], entry.cycle, cycle - 1));
          if (latency > worst_latency) begin
            worst_latency = latency;
            worst_ray = ray;
            worst_lane = lane;
            worst_cycle = entry.cycle;
          end
          if (entry.measured) begin
            if (latency > measured_worst)
              measured_worst = latency;
            if (latency > latency_limit)
              bench_error($sformatf("lane %0d: ray_id %h took %0d cycles with no miss, replay, fill or conflict, more than %0d",
                     lane, ray, latency, latency_limit));
          end else if (entry.ahead && seen[63] == entry.first[63]) begin
            ahead_verdicts++;
            if (latency > measured_worst)
              measured_worst = latency;
            if (latency > latency_limit)
              bench_error($sformatf("lane %0d: ray_id %h, sent in cycle %0d, went ahead of a drain but took %0d cycles, more than %0d",
                     lane, ray, entry.cycle, latency, latency_limit));
          end
          if (measuring && entry.cycle >= window_start && entry.cycle < window_end
              && latency > window_longest_wait)
            window_longest_wait = latency;
          if (measuring && cycle - 1 >= window_start && cycle - 1 < window_end) begin
            window_verdicts++;
            lane_window_verdicts[lane]++;
          end
          accepted += seen[63];
          verdicts++;
          pending.delete(ray);
        end
      end
    end

    // Every hit that was waiting is forgotten once the channels have closed
    if (low_cycles == 3) begin
      flushed += pending.size();
      pending.delete();
      dropped.delete();
    end

    // Hits on the pins in the cycle just ended
    for (int lane = 0; lane < 2; lane++) begin
      if (armed && hit_valid[lane] === 1'b1) begin
        hit = hit_t'(hit_data[320*lane +: 320]);
        ray = int'(hit.ray_id);
        if (pending.exists(ray) || dropped.exists(ray))
          $fatal(1, "bench: ray_id %h reused while its hit waits", ray);
        if (!known[hit.geom_id])
          $fatal(1, "bench: hit on descriptor %0d before it was written", hit.geom_id);
        if (hit_uncredited[lane] === 1'b1) begin
          dropped[ray] = 1;
        end else begin
          entry.lane = lane;
          entry.cycle = cycle - 1;
          entry.measured = measuring && window_bounded && cycle - 1 >= window_start && cycle - 1 < window_end;
          entry.ahead = 0;
          if ((open || uncertain) && staged && request_rise < $realtime) begin
            entry.first = predict(hit, 0, 8'd0, 64'd0, 0);
            entry.second = predict(hit, 1, staged_address, staged_value, staged_generation);

            // Where the outcomes differ, a verdict from the old state shows a hit that went
            // ahead of the drain
            entry.ahead = measuring && bound_old_state && entry.first[63] != entry.second[63];
          end else if (!open && undo_valid && ack_rise >= driven) begin
            entry.first = predict(hit, 0, 8'd0, 64'd0, 0);
            entry.second = predict(hit, 1, undo_address, undo_value, undo_generation);
          end else begin
            entry.first = predict(hit, 0, 8'd0, 64'd0, 0);
            entry.second = entry.first;
          end
          if (entry.first != entry.second)
            ambiguous++;
          pending[ray] = entry;
          hits++;
          if (pending.size() > max_pending)
            max_pending = pending.size();
          if (pending.size() > mark_pending)
            mark_pending = pending.size();
        end
      end
    end
  end

endmodule
