// Lane correction of one position

module pjc_lane_corr #(
  parameter int TAPS = pjc_pkg::TAPS
) (
  input  logic               clk,
  input  logic [8*TAPS-1:0]  window,
  input  logic [11:0]        est,
  input  logic               correct,
  input  logic               emit,
  output logic [9:0]         sample
);

  localparam int NB = (TAPS - 1) / 2;
  localparam int ACC = 20;
  localparam int PRODUCT = 24;
  localparam int DIGITS = 12;
  localparam int BOOTH = 6;
  localparam int PARTS = (NB + 1) / 2;

  // Derivative coefficients H_1 .. H_NB
  function automatic int coefficient(input int m);
    int table_5 [2] = '{683, -85};
    int table_7 [3] = '{768, -154, 17};
    int table_9 [4] = '{819, -205, 39, -4};
    int table_11 [5] = '{853, -244, 61, -10, 1};
    int table_13 [6] = '{878, -274, 81, -18, 3, 0};
    case (TAPS)
      5: return table_5[m-1];
      7: return table_7[m-1];
      9: return table_9[m-1];
      11: return table_11[m-1];
      default: return table_13[m-1];
    endcase
  endfunction

  // Canonical signed digit of a coefficient, -1, 0 or 1
  function automatic int csd_digit(input int value, input int position);
    int rest = value;
    int digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - ((rest % 4 + 4) % 4);
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int digit(input int tap, input int position);
    return csd_digit(coefficient(tap), position);
  endfunction

  // Digits of one part of a column: a column of bit weight 2**position is cut into parts of two taps
  function automatic int part_digit(input int tap, input int position, input int part);
    int rank = 0;
    for (int m = 1; m < tap; m++) begin
      rank += (digit(m, position) != 0) ? 1 : 0;
    end
    return (digit(tap, position) != 0 && rank / 2 == part) ? digit(tap, position) : 0;
  endfunction

  // Sign of the first nonzero digit of a part, or 0 for an empty part
  function automatic int part_sign(input int position, input int part);
    for (int m = 1; m <= NB; m++) begin
      if (part_digit(m, position, part) != 0) begin
        return (part_digit(m, position, part) > 0) ? 1 : -1;
      end
    end
    return 0;
  endfunction

  function automatic int part_taps(input int position, input int part);
    int count = 0;
    for (int m = 1; m <= NB; m++) begin
      count += (part_digit(m, position, part) != 0) ? 1 : 0;
    end
    return count;
  endfunction

  // Taps whose difference a part adds (sign 1) or subtracts (sign -1), after its own sign
  function automatic logic [5:0] part_mask(input int position, input int part, input int sign);
    logic [5:0] mask = '0;
    for (int m = 1; m <= NB; m++) begin
      mask[m-1] = (part_sign(position, part) * part_digit(m, position, part) == sign);
    end
    return mask;
  endfunction

  // First part, by position and part, with the same digits up to its sign
  function automatic int part_source(input int position, input int part);
    for (int index = 0; index < position * PARTS + part; index++) begin
      int j = index / PARTS;
      int l = index % PARTS;
      if (part_sign(j, l) != 0) begin
        bit same = 1'b1;
        for (int m = 1; m <= NB; m++) begin
          if (part_sign(j, l) * part_digit(m, j, l) != part_sign(position, part) * part_digit(m, position, part)) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return index;
        end
      end
    end
    return position * PARTS + part;
  endfunction

  // Place of a part among the derivative terms
  function automatic int term_index(input int position, input int part);
    int count = 0;
    for (int index = 0; index < position * PARTS + part; index++) begin
      count += (part_sign(index / PARTS, index % PARTS) != 0) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int negative_parts();
    int count = 0;
    for (int index = 0; index < DIGITS * PARTS; index++) begin
      count += (part_sign(index / PARTS, index % PARTS) < 0) ? 1 : 0;
    end
    return count;
  endfunction

  // Largest rounded derivative, for differences of 255
  function automatic int derivative_bound();
    int total = 0;
    for (int m = 1; m <= NB; m++) begin
      total += (coefficient(m) < 0) ? -coefficient(m) : coefficient(m);
    end
    return (total * 255 + 128) / 256;
  endfunction

  localparam int TERMS = term_index(DIGITS, 0) + 1;
  localparam int NEGATIVES = negative_parts();

  logic signed [7:0] x [TAPS];
  logic [ACC-1:0] term [TERMS];
  logic [ACC-1:0] term_sum;
  logic [ACC-1:0] term_carry;
  logic [ACC-1:0] acc_sum;
  logic [ACC-1:0] acc_carry;
  logic signed [11:0] d;
  logic [BOOTH-1:0] high;
  logic [BOOTH-1:0] middle;
  logic [BOOTH-1:0] low;
  logic [BOOTH-1:0] booth_one;
  logic [BOOTH-1:0] booth_two;
  logic [BOOTH-1:0] booth_negative;
  logic [PRODUCT-1:0] row [BOOTH+2];
  logic [PRODUCT-1:0] row_sum;
  logic [PRODUCT-1:0] row_carry;
  logic [PRODUCT-1:0] product_sum;
  logic [PRODUCT-1:0] product_carry;
  logic signed [12:0] correction;
  logic signed [13:0] corrected;
  logic signed [7:0] x_delay [5:9];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      x[j] = window[8*j +: 8];
    end
  end

  // Delay the centre sample to the subtraction
  always_ff @(posedge clk) begin
    x_delay[5] <= x[NB];
    for (int stage = 6; stage <= 9; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
    end
  end

  // Sum the differences of each part
  // Grouping the digits by bit weight, two taps at a time, lets repeated pairs share one sum. That moves
  // part of the adder tree into the difference stage at almost no cost in registers.
  for (genvar k = 0; k < DIGITS; k++) begin : g_column
    for (genvar i = 0; i < PARTS; i++) begin : g_part
      if (part_sign(k, i) != 0 && part_source(k, i) == k * PARTS + i) begin : g_sum
        localparam int BITS = 9 + $clog2(part_taps(k, i));
        localparam logic [5:0] PLUS = part_mask(k, i, 1);
        localparam logic [5:0] MINUS = part_mask(k, i, -1);

        logic signed [BITS-1:0] total;
        logic signed [BITS-1:0] value;

        always_comb begin
          total = '0;
          for (int m = 1; m <= NB; m++) begin
            if (PLUS[m-1]) begin
              total = total + BITS'(x[NB+m]) - BITS'(x[NB-m]);
            end else if (MINUS[m-1]) begin
              total = total - BITS'(x[NB+m]) + BITS'(x[NB-m]);
            end
          end
        end

        always_ff @(posedge clk) begin
          value <= total;
        end
      end
    end
  end

  // Weight the part sums
  // Negative parts take the complement, and the constant term adds back one for each of them and 128 for the rounding.
  for (genvar k = 0; k < DIGITS; k++) begin : g_term
    for (genvar i = 0; i < PARTS; i++) begin : g_part
      if (part_sign(k, i) != 0) begin : g_used
        localparam int SOURCE = part_source(k, i);
        localparam int INDEX = term_index(k, i);

        if (part_sign(k, i) > 0) begin : g_plus
          assign term[INDEX] = ACC'(g_column[SOURCE / PARTS].g_part[SOURCE % PARTS].g_sum.value) << k;
        end else begin : g_minus
          assign term[INDEX] = ~(ACC'(g_column[SOURCE / PARTS].g_part[SOURCE % PARTS].g_sum.value) << k);
        end
      end
    end
  end

  assign term[TERMS-1] = ACC'(128 + NEGATIVES);

  pjc_lane_csa #(.COUNT(TERMS), .WIDTH(ACC)) u_term_tree (
    .operand (term),
    .sum     (term_sum),
    .carry   (term_carry)
  );

  always_ff @(posedge clk) begin
    acc_sum <= term_sum;
    acc_carry <= term_carry;
  end

  // Add and round the derivative
  // No difference of 255 carries d past 12 bits for any listed TAPS, so d needs no saturation.
  if (derivative_bound() > 2047) begin : g_range_check
    $error("derivative exceeds 12 bits at TAPS %0d", TAPS);
  end

  always_ff @(posedge clk) begin
    d <= 12'((acc_sum + acc_carry) >> 8);
  end

  // Recode the estimate in radix-4 digits of -est
  // Each position keeps its own copy to limit the fan-out into its rows.
  always_comb begin
    for (int i = 0; i < BOOTH; i++) begin
      high[i] = est[2*i+1];
      middle[i] = est[2*i];
      low[i] = (i == 0) ? 1'b0 : est[2*i-1];
    end
  end

  always_ff @(posedge clk) begin
    booth_one <= {BOOTH{correct}} & (middle ^ low);
    booth_two <= {BOOTH{correct}} & ((high & ~middle & ~low) | (~high & middle & low));
    booth_negative <= {BOOTH{correct}} & ~high & (middle | low);
  end

  // Form the rows of 1024 - d * est
  // A negative row enters complemented, and the ones that complete it ride in the next word.
  for (genvar i = 0; i < BOOTH; i++) begin : g_row
    logic [PRODUCT-1:0] magnitude;

    always_comb begin
      if (booth_one[i]) begin
        magnitude = PRODUCT'(d);
      end else if (booth_two[i]) begin
        magnitude = PRODUCT'(d) << 1;
      end else begin
        magnitude = '0;
      end
    end

    assign row[i] = (booth_negative[i] ? ~magnitude : magnitude) << (2 * i);
  end

  always_comb begin
    row[BOOTH] = '0;
    for (int i = 0; i < BOOTH; i++) begin
      row[BOOTH][2*i] = booth_negative[i];
    end
  end

  assign row[BOOTH+1] = PRODUCT'(1024);

  pjc_lane_csa #(.COUNT(BOOTH + 2), .WIDTH(PRODUCT)) u_row_tree (
    .operand (row),
    .sum     (row_sum),
    .carry   (row_carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= row_sum;
    product_carry <= row_carry;
  end

  // Finish the product and drop the rounded bits
  // The sample term 8192 x is a multiple of 2048, so only the product needs the rounding.
  always_ff @(posedge clk) begin
    correction <= 13'((product_sum + product_carry) >> 11);
  end

  // Subtract, saturate and hold at zero when not valid
  assign corrected = (14'(x_delay[9]) <<< 2) + 14'(correction);

  always_ff @(posedge clk) begin
    if (!emit) begin
      sample <= '0;
    end else if (corrected > 14'sd511) begin
      sample <= 10'h1FF;
    end else if (corrected < -14'sd512) begin
      sample <= 10'h200;
    end else begin
      sample <= corrected[9:0];
    end
  end

endmodule
