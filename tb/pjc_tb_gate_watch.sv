// Clock gate watch

`timescale 1ns/1ps

module pjc_tb_gate_watch (
  input  logic clk,
  input  logic enable,
  input  logic gclk,
  input  bit   quiet,
  output int   cycles,
  output int   open_cycles,
  output int   edges
);

  initial begin
    cycles = 0;
    open_cycles = 0;
    edges = 0;
  end

  // Count the cycles of the gate's own clock and those with the enable not low
  always @(posedge clk) begin
    if (quiet) begin
      cycles++;
      if (enable !== 1'b0)
        open_cycles++;
    end
  end

  // Count every edge that passes the gate
  always @(posedge gclk or negedge gclk) begin
    if (quiet)
      edges++;
  end

endmodule
