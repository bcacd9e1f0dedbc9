// Estimator CORDIC stage

module pjc_est_cordic_stage #(
  parameter int          FIRST        = 0,
  parameter logic [17:0] ANGLE_FIRST  = 18'd32768,
  parameter logic [17:0] ANGLE_SECOND = 18'd19344
) (
  input  logic               clk,
  input  logic signed [25:0] x_in,
  input  logic signed [25:0] y_in,
  input  logic [17:0]        z_in,
  output logic signed [25:0] x_out,
  output logic signed [25:0] y_out,
  output logic [17:0]        z_out
);

  localparam int SECOND = FIRST + 1;

  logic up_first;
  logic up_second;
  logic signed [25:0] x_mid;
  logic signed [25:0] y_mid;
  logic signed [25:0] x_plus;
  logic signed [25:0] x_minus;
  logic signed [25:0] y_plus;
  logic signed [25:0] y_minus;
  logic [17:0] z_up_up;
  logic [17:0] z_up_down;
  logic [17:0] z_down_up;
  logic [17:0] z_down_down;

  // Rotate once by the register's sign
  assign up_first = !y_in[25];

  always_comb begin
    if (up_first) begin
      x_mid = x_in + (y_in >>> FIRST);
      y_mid = y_in - (x_in >>> FIRST);
    end else begin
      x_mid = x_in - (y_in >>> FIRST);
      y_mid = y_in + (x_in >>> FIRST);
    end
  end

  // Rotate again both ways and pick by the new sign
  // The second direction is known only after the first add, so both
  // results are formed in parallel and the sign selects one.
  assign up_second = !y_mid[25];

  always_comb begin
    x_plus = x_mid + (y_mid >>> SECOND);
    x_minus = x_mid - (y_mid >>> SECOND);
    y_plus = y_mid + (x_mid >>> SECOND);
    y_minus = y_mid - (x_mid >>> SECOND);
  end

  // Form the four angle sums ahead of the direction bits
  always_comb begin
    z_up_up = z_in + ANGLE_FIRST + ANGLE_SECOND;
    z_up_down = z_in + ANGLE_FIRST - ANGLE_SECOND;
    z_down_up = z_in - ANGLE_FIRST + ANGLE_SECOND;
    z_down_down = z_in - ANGLE_FIRST - ANGLE_SECOND;
  end

  // Register the selected results
  always_ff @(posedge clk) begin
    if (up_second) begin
      x_out <= x_plus;
      y_out <= y_minus;
      z_out <= up_first ? z_up_up : z_down_up;
    end else begin
      x_out <= x_minus;
      y_out <= y_plus;
      z_out <= up_first ? z_up_down : z_down_down;
    end
  end

endmodule
