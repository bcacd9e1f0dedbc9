// Jitter estimator

module pjc_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic [159:0] ps_i,
  input  logic [159:0] ps_q,
  input  logic         est_run,
  input  logic         est_release,
  input  logic [2:0]   lp_shift,
  input  logic [4:0]   kp,
  input  logic [4:0]   ki,
  output logic [11:0]  est
);

  logic [20:5] run_at;
  logic [22:5] release_at;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [23:0] y1_i;
  logic signed [23:0] y1_q;
  logic signed [23:0] y2_i;
  logic signed [23:0] y2_q;
  logic [17:0] phi;
  logic signed [31:0] error;

  // Carry run and release along the pipeline, indexed by cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      run_at <= '0;
      release_at <= '0;
    end else begin
      run_at <= {run_at[19:5], est_run};
      release_at <= {release_at[21:5], est_release};
    end
  end

  // Rotate and add the lane partial sums
  pjc_est_sum u_sum (
    .clk   (clk),
    .ps_i  (ps_i),
    .ps_q  (ps_q),
    .sum_i (sum_i),
    .sum_q (sum_q)
  );

  // Lowpass in two sections
  pjc_est_lowpass u_lowpass1_i (
    .clk      (clk),
    .rst      (rst),
    .run      (run_at[9]),
    .lp_shift (lp_shift),
    .x        (24'(sum_i)),
    .y        (y1_i)
  );

  pjc_est_lowpass u_lowpass1_q (
    .clk      (clk),
    .rst      (rst),
    .run      (run_at[9]),
    .lp_shift (lp_shift),
    .x        (24'(sum_q)),
    .y        (y1_q)
  );

  pjc_est_lowpass u_lowpass2_i (
    .clk      (clk),
    .rst      (rst),
    .run      (run_at[10]),
    .lp_shift (lp_shift),
    .x        (y1_i),
    .y        (y2_i)
  );

  pjc_est_lowpass u_lowpass2_q (
    .clk      (clk),
    .rst      (rst),
    .run      (run_at[10]),
    .lp_shift (lp_shift),
    .x        (y1_q),
    .y        (y2_q)
  );

  // Take the phase
  pjc_est_cordic u_cordic (
    .clk  (clk),
    .y2_i (y2_i),
    .y2_q (y2_q),
    .phi  (phi)
  );

  // Unwrap and track
  pjc_est_track u_track (
    .clk   (clk),
    .rst   (rst),
    .run   (run_at[20]),
    .phi   (phi),
    .kp    (kp),
    .ki    (ki),
    .error (error)
  );

  // Scale to sample periods
  pjc_est_scale u_scale (
    .clk         (clk),
    .rst         (rst),
    .release_est (release_at[22]),
    .error       (error),
    .est         (est)
  );

endmodule
