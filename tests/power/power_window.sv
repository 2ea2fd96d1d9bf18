// Times of the testbench's measurement windows, for taking the activity of one of them
module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  int count = 0;

  always @(belfry_tb.u_check.window_start or belfry_tb.u_check.window_end) begin
    longint cycles;
    realtime first;

    cycles = belfry_tb.u_check.window_end - belfry_tb.u_check.window_start;
    if (cycles > 0) begin
      count++;
      first = $realtime;
      fork
        begin
          automatic int number = count;
          automatic longint length = cycles;
          automatic realtime start = first;

          repeat (length)
            @(posedge belfry_tb.clk);
          $display("POWER WINDOW %0d from_ps %0d to_ps %0d cycles %0d", number,
                   longint'(start * 1000.0), longint'($realtime * 1000.0), length);
        end
      join_none
    end
  end
endmodule
