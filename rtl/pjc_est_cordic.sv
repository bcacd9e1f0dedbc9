// Estimator CORDIC phase

module pjc_est_cordic (
  input  logic               clk,
  input  logic signed [23:0] y2_i,
  input  logic signed [23:0] y2_q,
  output logic [17:0]        phi
);

  localparam int STAGES = 8;
  localparam logic [17:0] HALF_TURN = 18'h20000;
  localparam logic [17:0] ANGLE [16] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
  };

  logic signed [25:0] x [STAGES+1];
  logic signed [25:0] y [STAGES+1];
  logic [17:0] z [STAGES+1];

  // Fold the left half-plane over with a half turn
  always_ff @(posedge clk) begin
    if (y2_i[23]) begin
      x[0] <= -26'(y2_i);
      y[0] <= -26'(y2_q);
      z[0] <= HALF_TURN;
    end else begin
      x[0] <= 26'(y2_i);
      y[0] <= 26'(y2_q);
      z[0] <= '0;
    end
  end

  // Run two iterations per stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    pjc_est_cordic_stage #(
      .FIRST        (2 * s),
      .ANGLE_FIRST  (ANGLE[2*s]),
      .ANGLE_SECOND (ANGLE[2*s+1])
    ) u_stage (
      .clk   (clk),
      .x_in  (x[s]),
      .y_in  (y[s]),
      .z_in  (z[s]),
      .x_out (x[s+1]),
      .y_out (y[s+1]),
      .z_out (z[s+1])
    );
  end

  assign phi = z[STAGES];

endmodule
