// Hit sender for one lane: spends credits as the channel allows
module belfry_hit_sender #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         credit,
  output logic         valid,
  output logic [319:0] data,
  output logic         uncredited
);
  timeunit 1ns;
  timeprecision 1ps;

  import belfry_model::*;

  logic [319:0] queue [$];
  int credits = 0;
  int offer_percent = 100;
  bit break_rule = 0;
  bit pulse_rule = 0;
  bit pulse_sent = 0;
  logic [63:0] random_state = 64'h1;

  // Hits sent at the clock edge, and one sent in the cycle of a credit pulse
  logic clocked_valid;
  logic [319:0] clocked_data;
  logic clocked_uncredited;
  logic pulse_valid = 1'b0;
  logic [319:0] pulse_data = '0;

  assign valid = clocked_valid | pulse_valid;
  assign data = pulse_valid ? pulse_data : clocked_data;
  assign uncredited = clocked_uncredited | pulse_valid;

  // Counts
  int sent = 0;
  int starved = 0;
  int credit_pulses = 0;

  initial begin
    clocked_valid = 1'b0;
    clocked_uncredited = 1'b0;
    clocked_data = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  task automatic reseed(int unsigned seed);
    random_state = {32'h5e4d0000 | LANE, seed} * 64'h9E3779B97F4A7C15;
    if (random_state == 0)
      random_state = 64'h1;
  endtask

  task automatic push(logic [319:0] hit);
    queue.push_back(hit);
  endtask

  function automatic int depth();
    return queue.size();
  endfunction

  task automatic clear();
    queue.delete();
  endtask

  // Sends the next queued hit without a credit, once the lane holds none
  task automatic send_without_credit();
    break_rule = 1;
  endtask

  // Sends the next queued hit in the cycle of a credit pulse, while the lane holds no credit
  task automatic send_on_pulse();
    pulse_rule = 1;
    pulse_sent = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pulse_rule = 0;
      credits = 0;
      clocked_valid <= 1'b0;
      clocked_uncredited <= 1'b0;
    end else begin
      if (credit === 1'b1) begin
        credits++;
        credit_pulses++;
      end
      if (credits > 4)
        bench_error($sformatf("lane %0d: %0d credits held, more than the hit queue's four places", LANE, credits));

      clocked_valid <= 1'b0;
      clocked_uncredited <= 1'b0;
      clocked_data <= {10{next_random()}};
      if (break_rule && credits == 0 && queue.size() > 0) begin
        clocked_data <= queue.pop_front();
        clocked_valid <= 1'b1;
        clocked_uncredited <= 1'b1;
        break_rule = 0;
      end else if (queue.size() > 0 && (next_random() % 100) < offer_percent) begin
        if (credits > 0) begin
          clocked_data <= queue.pop_front();
          clocked_valid <= 1'b1;
          credits--;
          sent++;
        end else begin
          starved++;
        end
      end
    end
  end

  // The pulse is seen between the edges, and the hit stays on the pins until the edge that
  // ends the pulse's cycle
  always begin
    @(negedge clk);
    if (pulse_rule && rst_n === 1'b1 && credit === 1'b1 && credits == 0 && queue.size() > 0) begin
      pulse_data <= queue.pop_front();
      pulse_valid <= 1'b1;
      pulse_rule = 0;
      pulse_sent = 1;
      @(posedge clk);
      pulse_valid <= 1'b0;
    end
  end

endmodule
