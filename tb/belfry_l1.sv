// L1 model: takes line requests, answers them with fills in random order
module belfry_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [22:0]  miss_line,
  input  logic [3:0]   miss_id,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [3:0]   fill_id,
  output logic [255:0] fill_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import belfry_model::*;

  // Settings
  int ready_percent = 100;
  int fill_percent = 100;
  int latency_min = 4;
  int latency_max = 40;
  int burst = 0;
  int unsigned generation = 0;
  bit bogus_pending = 0;
  bit repeat_next = 0;
  bit bogus_forced = 0;
  logic [3:0] bogus_id;
  logic [63:0] random_state = 64'h1;

  // Lines whose fills wait until they are let go
  bit held [logic [22:0]];

  // Request state, cleared by rst_n like the block's own
  bit busy [16];
  logic [22:0] line_of [16];
  longint due [16];
  bit holding = 0;
  logic [22:0] held_line;
  logic [3:0] held_id;
  bit filling = 0;
  bit filling_bogus = 0;
  longint cycle = 0;

  // Counts
  int requests = 0;
  int fills = 0;
  int bogus_fills = 0;
  int outstanding = 0;
  int fill_run = 0;
  int longest_fill_run = 0;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    for (int i = 0; i < 16; i++) begin
      busy[i] = 0;
      line_of[i] = '0;
      due[i] = 0;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic configure(int ready, int fill, int minimum, int maximum, int burst_size);
    ready_percent = ready;
    fill_percent = fill;
    latency_min = minimum;
    latency_max = maximum;
    burst = burst_size;
  endtask

  task automatic reseed(int unsigned seed);
    random_state = mix({32'h4c31, seed});
    if (random_state == 0)
      random_state = 64'h1;
  endtask

  task automatic send_bogus_fill();
    bogus_pending = 1;
  endtask

  // The next real fill that is taken is sent a second time at once, with other data
  task automatic repeat_next_fill();
    repeat_next = 1;
  endtask

  task automatic hold(logic [22:0] line);
    held[line] = 1;
  endtask

  task automatic let_go(logic [22:0] line);
    held.delete(line);
  endtask

  // Next fill: any due request, or an id with nothing outstanding when asked
  function automatic int pick_fill();
    int candidates [$];
    int due_count;

    due_count = 0;
    for (int i = 0; i < 16; i++)
      if (busy[i] && due[i] <= cycle && !held.exists(line_of[i]))
        candidates.push_back(i);
    due_count = candidates.size();
    if (due_count == 0)
      return -1;
    if (burst > 0 && due_count < burst && outstanding < 16) begin
      for (int i = 0; i < 16; i++)
        if (busy[i] && due[i] + 200 <= cycle && !held.exists(line_of[i]))
          return i;
      return -1;
    end
    return candidates[next_random() % due_count];
  endfunction

  always @(posedge clk) begin
    int chosen;
    bit ready_draw;

    cycle++;
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < 16; i++)
        busy[i] = 0;
      outstanding = 0;
      holding = 0;
      filling = 0;
      filling_bogus = 0;
      fill_valid <= 1'b0;
      miss_ready <= 1'b0;
    end else begin

      // Request channel
      if (holding && (miss_valid !== 1'b1 || miss_line !== held_line || miss_id !== held_id))
        bench_error($sformatf("L1: miss request line %h id %0d withdrawn or changed before miss_ready (now valid %b line %h id %0d)",
               held_line, held_id, miss_valid, miss_line, miss_id));
      holding = 0;
      if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
        if (busy[miss_id])
          bench_error($sformatf("L1: miss_id %0d reused while outstanding (line %h, new line %h)",
                 miss_id, line_of[miss_id], miss_line));
        for (int i = 0; i < 16; i++)
          if (busy[i] && line_of[i] == miss_line)
            bench_error($sformatf("L1: line %h requested again while outstanding as id %0d", miss_line, i));
        busy[miss_id] = 1;
        line_of[miss_id] = miss_line;
        due[miss_id] = cycle + latency_min + (next_random() % (latency_max - latency_min + 1));
        outstanding++;
        requests++;
      end else if (miss_valid === 1'b1) begin
        holding = 1;
        held_line = miss_line;
        held_id = miss_id;
      end
      ready_draw = chance(ready_percent);

      // Fill channel
      if (filling && fill_ready === 1'b1) begin
        fill_run++;
        if (fill_run > longest_fill_run)
          longest_fill_run = fill_run;
        if (filling_bogus) begin
          bogus_fills++;
        end else begin
          busy[fill_id] = 0;
          outstanding--;
          fills++;
          if (repeat_next) begin
            repeat_next = 0;
            bogus_pending = 1;
            bogus_forced = 1;
            bogus_id = fill_id;
          end
        end
        filling = 0;
        filling_bogus = 0;
      end else if (!filling) begin
        fill_run = 0;
      end
      if (!filling) begin
        chosen = -1;
        if (bogus_pending) begin
          if (bogus_forced)
            chosen = busy[bogus_id] ? -1 : int'(bogus_id);
          for (int i = 0; i < 16; i++)
            if (!busy[i] && chosen < 0)
              chosen = i;
          if (chosen >= 0) begin
            bogus_pending = 0;
            bogus_forced = 0;
            filling_bogus = 1;
            filling = 1;
            fill_id <= 4'(chosen);
            fill_data <= {8{next_random()}};
          end
        end else if (chance(fill_percent)) begin
          chosen = pick_fill();
          if (chosen >= 0) begin
            filling = 1;
            fill_id <= 4'(chosen);
            fill_data <= line_data(line_of[chosen], generation);
          end
        end
      end
      fill_valid <= filling;
      if (!filling)
        fill_data <= {8{next_random()}};

      // No request is taken while a fill that answers nothing waits, so that its id stays free
      miss_ready <= ready_draw && !filling_bogus;
    end
  end

endmodule
