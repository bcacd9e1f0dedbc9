// Estimator tone sum

module pjc_est_sum (
  input  logic               clk,
  input  logic [159:0]       ps_i,
  input  logic [159:0]       ps_q,
  output logic signed [22:0] sum_i,
  output logic signed [22:0] sum_q
);

  logic signed [19:0] west0_i;
  logic signed [19:0] west0_q;
  logic signed [20:0] west1_i;
  logic signed [20:0] west1_q;
  logic signed [21:0] west2_i;
  logic signed [21:0] west2_q;
  logic signed [21:0] west3_i;
  logic signed [21:0] west3_q;
  logic signed [20:0] east7_i;
  logic signed [20:0] east7_q;
  logic signed [20:0] east6_i;
  logic signed [20:0] east6_q;
  logic signed [21:0] east5_i;
  logic signed [21:0] east5_q;
  logic signed [21:0] east4_i;
  logic signed [21:0] east4_q;

  // Chain the west lanes from lane 0 towards the centre
  // With the tone at 28/64 of the sample rate, lane k carries the tone
  // rotated by (-1)**k, so the odd lanes are subtracted.
  pjc_est_step #(
    .STEP      (0),
    .SUBTRACT  (1'b0),
    .IN_WIDTH  (20),
    .OUT_WIDTH (20)
  ) u_step0 (
    .clk     (clk),
    .ps_i    (ps_i[0 +: 20]),
    .ps_q    (ps_q[0 +: 20]),
    .chain_i (20'sd0),
    .chain_q (20'sd0),
    .sum_i   (west0_i),
    .sum_q   (west0_q)
  );

  pjc_est_step #(
    .STEP      (1),
    .SUBTRACT  (1'b1),
    .IN_WIDTH  (20),
    .OUT_WIDTH (21)
  ) u_step1 (
    .clk     (clk),
    .ps_i    (ps_i[20 +: 20]),
    .ps_q    (ps_q[20 +: 20]),
    .chain_i (west0_i),
    .chain_q (west0_q),
    .sum_i   (west1_i),
    .sum_q   (west1_q)
  );

  pjc_est_step #(
    .STEP      (2),
    .SUBTRACT  (1'b0),
    .IN_WIDTH  (21),
    .OUT_WIDTH (22)
  ) u_step2 (
    .clk     (clk),
    .ps_i    (ps_i[40 +: 20]),
    .ps_q    (ps_q[40 +: 20]),
    .chain_i (west1_i),
    .chain_q (west1_q),
    .sum_i   (west2_i),
    .sum_q   (west2_q)
  );

  pjc_est_step #(
    .STEP      (3),
    .SUBTRACT  (1'b1),
    .IN_WIDTH  (22),
    .OUT_WIDTH (22)
  ) u_step3 (
    .clk     (clk),
    .ps_i    (ps_i[60 +: 20]),
    .ps_q    (ps_q[60 +: 20]),
    .chain_i (west2_i),
    .chain_q (west2_q),
    .sum_i   (west3_i),
    .sum_q   (west3_q)
  );

  // Chain the east lanes from lane 7 towards the centre
  pjc_est_step #(
    .STEP      (0),
    .SUBTRACT  (1'b1),
    .IN_WIDTH  (20),
    .OUT_WIDTH (21)
  ) u_step7 (
    .clk     (clk),
    .ps_i    (ps_i[140 +: 20]),
    .ps_q    (ps_q[140 +: 20]),
    .chain_i (20'sd0),
    .chain_q (20'sd0),
    .sum_i   (east7_i),
    .sum_q   (east7_q)
  );

  pjc_est_step #(
    .STEP      (1),
    .SUBTRACT  (1'b0),
    .IN_WIDTH  (21),
    .OUT_WIDTH (21)
  ) u_step6 (
    .clk     (clk),
    .ps_i    (ps_i[120 +: 20]),
    .ps_q    (ps_q[120 +: 20]),
    .chain_i (east7_i),
    .chain_q (east7_q),
    .sum_i   (east6_i),
    .sum_q   (east6_q)
  );

  pjc_est_step #(
    .STEP      (2),
    .SUBTRACT  (1'b1),
    .IN_WIDTH  (21),
    .OUT_WIDTH (22)
  ) u_step5 (
    .clk     (clk),
    .ps_i    (ps_i[100 +: 20]),
    .ps_q    (ps_q[100 +: 20]),
    .chain_i (east6_i),
    .chain_q (east6_q),
    .sum_i   (east5_i),
    .sum_q   (east5_q)
  );

  pjc_est_step #(
    .STEP      (3),
    .SUBTRACT  (1'b0),
    .IN_WIDTH  (22),
    .OUT_WIDTH (22)
  ) u_step4 (
    .clk     (clk),
    .ps_i    (ps_i[80 +: 20]),
    .ps_q    (ps_q[80 +: 20]),
    .chain_i (east5_i),
    .chain_q (east5_q),
    .sum_i   (east4_i),
    .sum_q   (east4_q)
  );

  // Add the two chains at the centre
  always_ff @(posedge clk) begin
    sum_i <= 23'(west3_i) + 23'(east4_i);
    sum_q <= 23'(west3_q) + 23'(east4_q);
  end

endmodule

// Estimator tone sum stage
// Kept in the file of its only parent, so that the source lists need no entry.
/* verilator lint_off DECLFILENAME */
module pjc_est_step #(
  parameter int STEP = 0,
  parameter bit SUBTRACT = 1'b0,
  parameter int IN_WIDTH = 20,
  parameter int OUT_WIDTH = 21
) (
  input  logic                        clk,
  input  logic [19:0]                 ps_i,
  input  logic [19:0]                 ps_q,
  input  logic signed [IN_WIDTH-1:0]  chain_i,
  input  logic signed [IN_WIDTH-1:0]  chain_q,
  output logic signed [OUT_WIDTH-1:0] sum_i,
  output logic signed [OUT_WIDTH-1:0] sum_q
);

  logic signed [19:0] lane_i;
  logic signed [19:0] lane_q;

  // Delay the lane's sum until its frame reaches this step
  // The delay is kept in the stage, so that the layout places it beside the lane that drives it.
  if (STEP == 0) begin : g_direct
    assign lane_i = ps_i;
    assign lane_q = ps_q;
  end else begin : g_delay
    logic [19:0] delay_i [STEP];
    logic [19:0] delay_q [STEP];

    always_ff @(posedge clk) begin
      delay_i[0] <= ps_i;
      delay_q[0] <= ps_q;
      for (int k = 1; k < STEP; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end

    assign lane_i = delay_i[STEP-1];
    assign lane_q = delay_q[STEP-1];
  end

  // Add the lane to the running sum with its sign
  always_ff @(posedge clk) begin
    if (SUBTRACT) begin
      sum_i <= OUT_WIDTH'(chain_i) - OUT_WIDTH'(lane_i);
      sum_q <= OUT_WIDTH'(chain_q) - OUT_WIDTH'(lane_q);
    end else begin
      sum_i <= OUT_WIDTH'(chain_i) + OUT_WIDTH'(lane_i);
      sum_q <= OUT_WIDTH'(chain_q) + OUT_WIDTH'(lane_q);
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
