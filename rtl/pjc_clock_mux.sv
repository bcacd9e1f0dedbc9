// Clock mux

module pjc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Use a plain mux because the kit has no clock mux cell, and sel is static in both modes
  assign clk_out = sel ? clk1 : clk0;

endmodule
