// Estimator lowpass section

module pjc_est_lowpass (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic [2:0]         lp_shift,
  input  logic signed [23:0] x,
  output logic signed [23:0] y
);

  logic [5:0] select;
  logic [4:0] low_mask;
  logic [28:0] x_wide;
  logic [28:0] y_wide;
  logic [23:0] x_high;
  logic [23:0] y_high;
  logic [4:0] x_low;
  logic [4:0] y_low;
  logic no_borrow;
  logic [23:0] csa_sum;
  logic [22:0] csa_carry;
  logic [23:0] y_next;

  // Decode the shift once per section, with 6 and 7 acting as 5
  // Each section keeps its own copy, so the select lines stay short.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      select[k] <= (lp_shift == 3'(k)) || (k == 5 && lp_shift > 3'd5);
    end
    for (int k = 0; k < 5; k++) begin
      low_mask[k] <= lp_shift > 3'(k);
    end
  end

  // Split both operands at the shift
  // (x - y) >>> s is computed as (x >>> s) - (y >>> s) - borrow, where the
  // borrow comes from the s low bits alone. This takes the subtraction out of
  // the loop and leaves one three-input add.
  always_comb begin
    x_wide = {{5{x[23]}}, x};
    y_wide = {{5{y[23]}}, y};
    for (int i = 0; i < 24; i++) begin
      x_high[i] = 1'b0;
      y_high[i] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        x_high[i] = x_high[i] | (select[k] & x_wide[i+k]);
        y_high[i] = y_high[i] | (select[k] & y_wide[i+k]);
      end
    end
    x_low = x[4:0] & low_mask;
    y_low = y[4:0] & low_mask;
    no_borrow = x_low >= y_low;
  end

  // Compress y, -(y >>> s) and x >>> s
  always_comb begin
    csa_sum = y ^ ~y_high ^ x_high;
    csa_carry = (y[22:0] & ~y_high[22:0]) | (y[22:0] & x_high[22:0])
              | (~y_high[22:0] & x_high[22:0]);
  end

  // Resolve the sum with the rounding borrow as carry in
  assign y_next = csa_sum + {csa_carry, no_borrow};

  // Update the state, held at zero while stopped
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      y <= '0;
    end else begin
      y <= y_next;
    end
  end

endmodule
