// ADC lane driver

`timescale 1ns/1ps

module pjc_tb_lane_driver (
  input  int     period_ps,
  input  int     first_edge_ps,
  input  bit     stream,
  input  int     delay,
  input  int     wrap,
  input  int     stretch_ps,
  input  int     stretch_request,
  output int     stretch_done,
  input  int     advance_ps,
  input  int     advance_request,
  output int     advance_done,
  input  longint hide_from,
  input  longint hide_to,
  output logic   rx_clk,
  output int     frame,
  output bit     hide,
  output longint count,
  output longint anchor_ps
);

  // Data changes this long after each rising edge, inside the ADC input window
  localparam real DRIVE_NS = 0.2;

  // Copy the time into a variable first, because this simulator scales $realtime in an expression to whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    stretch_done = 0;
    advance_done = 0;
    count = -1;
    anchor_ps = 0;
  end

  // Run the clock, stretching one low phase or shortening several on request
  // An advance takes at most a third of each period until it is used up, so the
  // lane runs fast for a while and then returns to its own rate.
  initial begin
    int high_ps;
    int low_ps;
    int advance_left;
    int cut_ps;
    bit advancing;
    advance_left = 0;
    advancing = 0;
    rx_clk = 0;
    #(first_edge_ps / 1000.0);
    forever begin
      rx_clk = 1;
      high_ps = period_ps / 2;
      #(high_ps / 1000.0);
      rx_clk = 0;
      low_ps = period_ps - high_ps;
      if (stretch_request != stretch_done) begin
        low_ps += stretch_ps;
        if (count >= 0) anchor_ps += stretch_ps;
        stretch_done = stretch_request;
      end
      if (advance_request != advance_done) begin
        if (!advancing) advance_left = advance_ps;
        advancing = 1;
        cut_ps = advance_left < period_ps / 3 ? advance_left : period_ps / 3;
        low_ps -= cut_ps;
        advance_left -= cut_ps;
        if (count >= 0) anchor_ps -= cut_ps;
        if (advance_left == 0) begin
          advancing = 0;
          advance_done = advance_request;
        end
      end
      #(low_ps / 1000.0);
    end
  end

  // Count words and put the next case frame on the pins
  // A marker is hidden while the lane's unwrapped frame lies in [hide_from, hide_to).
  initial begin
    frame = -1;
    hide = 0;
  end

  always @(posedge rx_clk) begin
    if (count >= 0) begin
      count++;
    end else if (stream) begin
      count = 0;
      anchor_ps = now_ps();
    end
    #(DRIVE_NS);
    if (count >= delay && wrap > 0) frame = int'((count - delay) % wrap);
    else frame = -1;
    hide = count >= 0 && count - delay >= hide_from && count - delay < hide_to;
  end

endmodule
