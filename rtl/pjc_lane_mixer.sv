// Lane tone mixer

module pjc_lane_mixer (
  input  logic        clk,
  input  logic [63:0] word,
  output logic [19:0] ps_i,
  output logic [19:0] ps_q
);

  localparam int SUM = 20;

  logic signed [7:0] x [8];
  logic signed [7:0] x0;
  logic signed [7:0] x4;
  logic signed [8:0] diff_71;
  logic signed [8:0] diff_26;
  logic signed [8:0] diff_53;
  logic signed [8:0] sum_17;
  logic signed [8:0] sum_26;
  logic signed [8:0] sum_35;
  logic [SUM-1:0] i_237 [5];
  logic [SUM-1:0] i_181 [5];
  logic [SUM-1:0] i_98 [4];
  logic [SUM-1:0] q_237 [5];
  logic [SUM-1:0] q_181 [5];
  logic [SUM-1:0] q_98 [4];
  logic [SUM-1:0] i_group [6];
  logic [SUM-1:0] q_group [6];
  logic [SUM-1:0] i_group_q [6];
  logic [SUM-1:0] q_group_q [6];
  logic [SUM-1:0] i_sum;
  logic [SUM-1:0] i_carry;
  logic [SUM-1:0] q_sum;
  logic [SUM-1:0] q_carry;
  logic [SUM-1:0] i_sum_q;
  logic [SUM-1:0] i_carry_q;
  logic [SUM-1:0] q_sum_q;
  logic [SUM-1:0] q_carry_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      x[p] = word[8*p +: 8];
    end
  end

  // Fold positions that share a coefficient
  // With K_TONE = 28, ps_i = 256 x0 + 237 (x7 - x1) + 181 (x2 - x6) + 98 (x5 - x3)
  // and ps_q = 256 x4 - 98 (x1 + x7) + 181 (x2 + x6) - 237 (x3 + x5).
  always_ff @(posedge clk) begin
    x0 <= x[0];
    x4 <= x[4];
    diff_71 <= 9'(x[7]) - 9'(x[1]);
    diff_26 <= 9'(x[2]) - 9'(x[6]);
    diff_53 <= 9'(x[5]) - 9'(x[3]);
    sum_17 <= 9'(x[1]) + 9'(x[7]);
    sum_26 <= 9'(x[2]) + 9'(x[6]);
    sum_35 <= 9'(x[3]) + 9'(x[5]);
  end

  // Expand the coefficients into shifted terms
  // 237 = 256 - 16 - 4 + 1, 181 = 128 + 64 - 8 - 4 + 1 and 98 = 64 + 32 + 2.
  // Negative terms enter complemented, and the last term of each 98 group adds back their ones.
  assign i_237[0] = SUM'(x0) << 8;
  assign i_237[1] = SUM'(diff_71) << 8;
  assign i_237[2] = ~(SUM'(diff_71) << 4);
  assign i_237[3] = ~(SUM'(diff_71) << 2);
  assign i_237[4] = SUM'(diff_71);

  assign i_181[0] = SUM'(diff_26) << 7;
  assign i_181[1] = SUM'(diff_26) << 6;
  assign i_181[2] = ~(SUM'(diff_26) << 3);
  assign i_181[3] = ~(SUM'(diff_26) << 2);
  assign i_181[4] = SUM'(diff_26);

  assign i_98[0] = SUM'(diff_53) << 6;
  assign i_98[1] = SUM'(diff_53) << 5;
  assign i_98[2] = SUM'(diff_53) << 1;
  assign i_98[3] = SUM'(4);

  assign q_237[0] = SUM'(x4) << 8;
  assign q_237[1] = ~(SUM'(sum_35) << 8);
  assign q_237[2] = SUM'(sum_35) << 4;
  assign q_237[3] = SUM'(sum_35) << 2;
  assign q_237[4] = ~SUM'(sum_35);

  assign q_181[0] = SUM'(sum_26) << 7;
  assign q_181[1] = SUM'(sum_26) << 6;
  assign q_181[2] = ~(SUM'(sum_26) << 3);
  assign q_181[3] = ~(SUM'(sum_26) << 2);
  assign q_181[4] = SUM'(sum_26);

  assign q_98[0] = ~(SUM'(sum_17) << 6);
  assign q_98[1] = ~(SUM'(sum_17) << 5);
  assign q_98[2] = ~(SUM'(sum_17) << 1);
  assign q_98[3] = SUM'(7);

  // Reduce each coefficient group to two words
  pjc_lane_csa #(.COUNT(5), .WIDTH(SUM)) u_i_237 (.operand(i_237), .sum(i_group[0]), .carry(i_group[1]));
  pjc_lane_csa #(.COUNT(5), .WIDTH(SUM)) u_i_181 (.operand(i_181), .sum(i_group[2]), .carry(i_group[3]));
  pjc_lane_csa #(.COUNT(4), .WIDTH(SUM)) u_i_98 (.operand(i_98), .sum(i_group[4]), .carry(i_group[5]));
  pjc_lane_csa #(.COUNT(5), .WIDTH(SUM)) u_q_237 (.operand(q_237), .sum(q_group[0]), .carry(q_group[1]));
  pjc_lane_csa #(.COUNT(5), .WIDTH(SUM)) u_q_181 (.operand(q_181), .sum(q_group[2]), .carry(q_group[3]));
  pjc_lane_csa #(.COUNT(4), .WIDTH(SUM)) u_q_98 (.operand(q_98), .sum(q_group[4]), .carry(q_group[5]));

  always_ff @(posedge clk) begin
    i_group_q <= i_group;
    q_group_q <= q_group;
  end

  // Reduce the six words to two
  pjc_lane_csa #(.COUNT(6), .WIDTH(SUM)) u_i_total (.operand(i_group_q), .sum(i_sum), .carry(i_carry));
  pjc_lane_csa #(.COUNT(6), .WIDTH(SUM)) u_q_total (.operand(q_group_q), .sum(q_sum), .carry(q_carry));

  always_ff @(posedge clk) begin
    i_sum_q <= i_sum;
    i_carry_q <= i_carry;
    q_sum_q <= q_sum;
    q_carry_q <= q_carry;
  end

  // Add the carries
  always_ff @(posedge clk) begin
    ps_i <= i_sum_q + i_carry_q;
    ps_q <= q_sum_q + q_carry_q;
  end

endmodule
