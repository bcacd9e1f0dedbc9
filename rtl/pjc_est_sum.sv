// Estimator tone sum

module pjc_est_sum (
  input  logic               clk,
  input  logic [159:0]       ps_i,
  input  logic [159:0]       ps_q,
  output logic signed [22:0] sum_i,
  output logic signed [22:0] sum_q
);

  logic [159:0] ps_i_reg;
  logic [159:0] ps_q_reg;
  logic signed [21:0] lane_i [8];
  logic signed [21:0] lane_q [8];
  logic signed [21:0] half_i [2];
  logic signed [21:0] half_q [2];

  // Register the lane partial sums
  always_ff @(posedge clk) begin
    ps_i_reg <= ps_i;
    ps_q_reg <= ps_q;
  end

  // Split the buses by lane and sign-extend
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_i[k] = {{2{ps_i_reg[20*k+19]}}, ps_i_reg[20*k +: 20]};
      lane_q[k] = {{2{ps_q_reg[20*k+19]}}, ps_q_reg[20*k +: 20]};
    end
  end

  // Add the lanes four at a time
  // With the tone at 28/64 of the sample rate, lane k carries the tone
  // rotated by (-1)**k, so the odd lanes are subtracted.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_i[h] <= lane_i[4*h] - lane_i[4*h+1] + lane_i[4*h+2] - lane_i[4*h+3];
      half_q[h] <= lane_q[4*h] - lane_q[4*h+1] + lane_q[4*h+2] - lane_q[4*h+3];
    end
  end

  // Add the two halves
  always_ff @(posedge clk) begin
    sum_i <= half_i[0] + half_i[1];
    sum_q <= half_q[0] + half_q[1];
  end

endmodule
