// Estimator unwrap and tracking loop

module pjc_est_track (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic [17:0]        phi,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  output logic signed [31:0] error
);

  logic [17:0] phi_last;
  logic signed [17:0] phi_step;
  logic step_run;
  logic error_run;
  logic signed [31:0] frequency;
  logic [3:0] coarse_p;
  logic [7:0] fine_p;
  logic [3:0] coarse_i;
  logic [7:0] fine_i;
  logic [55:0] error_wide;
  logic [31:0] coarse_p_out;
  logic [31:0] coarse_i_out;
  logic [38:0] coarse_p_wide;
  logic [38:0] coarse_i_wide;
  logic [31:0] gain_p;
  logic [31:0] gain_i;
  logic [31:0] step_wide;
  logic [31:0] frequency_not;
  logic [31:0] gain_p_not;
  logic [31:0] early_sum;
  logic [30:0] early_carry;
  logic [31:0] early_shifted;
  logic [31:0] late_sum;
  logic [30:0] late_carry;
  logic [31:0] error_next;

  // Take the wrapped phase step, which is the step of the unwrapped phase
  always_ff @(posedge clk) begin
    phi_last <= phi;
    phi_step <= phi - phi_last;
  end

  // Carry the run bit alongside
  always_ff @(posedge clk) begin
    if (rst) begin
      step_run <= 1'b0;
    end else begin
      step_run <= run;
    end
  end

  // Decode each gain into one-hot selects for steps of 8 and of 1
  // A gain of 0 leaves every fine select low, which gives g(e, 0) = 0.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      coarse_p[c] <= kp[4:3] == 2'(c);
      coarse_i[c] <= ki[4:3] == 2'(c);
    end
    for (int r = 0; r < 8; r++) begin
      fine_p[r] <= kp[2:0] == 3'(r) && kp != 5'd0;
      fine_i[r] <= ki[2:0] == 3'(r) && ki != 5'd0;
    end
  end

  // Shift the error by each gain in two one-hot steps
  always_comb begin
    error_wide = {{24{error[31]}}, error};
    for (int j = 0; j < 32; j++) begin
      coarse_p_out[j] = 1'b0;
      coarse_i_out[j] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        coarse_p_out[j] = coarse_p_out[j] | (coarse_p[c] & error_wide[j+8*c]);
        coarse_i_out[j] = coarse_i_out[j] | (coarse_i[c] & error_wide[j+8*c]);
      end
    end
    coarse_p_wide = {{7{coarse_p_out[31]}}, coarse_p_out};
    coarse_i_wide = {{7{coarse_i_out[31]}}, coarse_i_out};
    for (int j = 0; j < 32; j++) begin
      gain_p[j] = 1'b0;
      gain_i[j] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        gain_p[j] = gain_p[j] | (fine_p[r] & coarse_p_wide[j+r]);
        gain_i[j] = gain_i[j] | (fine_i[r] & coarse_i_wide[j+r]);
      end
    end
  end

  // Compress error, the phase step and -f ahead of the gain term
  // The loop carries e in place of p. From e[n] = u[n] - p[n-1] follows
  // e[n+1] = e[n] - g(e[n], KP) + (u[n+1] - u[n]) - f[n-1], so no subtraction
  // stands in front of the shifter, and u itself is never needed. f is updated
  // from the registered error and so holds f[n-1] while e[n+1] is formed.
  // The +1 of each negation enters as the low bit of a carry word.
  always_comb begin
    step_wide = 32'(phi_step);
    frequency_not = ~frequency;
    early_sum = error ^ step_wide ^ frequency_not;
    early_carry = (error[30:0] & step_wide[30:0]) | (error[30:0] & frequency_not[30:0])
                | (step_wide[30:0] & frequency_not[30:0]);
    early_shifted = {early_carry, 1'b1};
  end

  // Add -g(e, KP) last, since it arrives through the shifter
  always_comb begin
    gain_p_not = ~gain_p;
    late_sum = early_sum ^ early_shifted ^ gain_p_not;
    late_carry = (early_sum[30:0] & early_shifted[30:0]) | (early_sum[30:0] & gain_p_not[30:0])
               | (early_shifted[30:0] & gain_p_not[30:0]);
  end

  assign error_next = late_sum + {late_carry, 1'b1};

  // Update the loop, cleared while stopped and at the first running frame
  always_ff @(posedge clk) begin
    if (rst || !step_run || !error_run) begin
      error <= '0;
      frequency <= '0;
    end else begin
      error <= error_next;
      frequency <= frequency + gain_i;
    end
  end

  // Mark the error register as holding a running frame
  always_ff @(posedge clk) begin
    if (rst) begin
      error_run <= 1'b0;
    end else begin
      error_run <= step_run;
    end
  end

endmodule
