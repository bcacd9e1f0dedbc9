// Estimator output scaling

module pjc_est_scale (
  input  logic               clk,
  input  logic               rst,
  input  logic               release_est,
  input  logic signed [31:0] error,
  output logic [11:0]        est
);

  localparam logic signed [17:0] CLIP_HIGH = 18'sh1ffff;
  localparam logic signed [17:0] CLIP_LOW = 18'sh20000;
  localparam logic signed [11:0] EST_HIGH = 12'sh7ff;
  localparam logic signed [11:0] EST_LOW = 12'sh800;

  logic signed [17:0] clipped;
  logic signed [13:0] scaled;
  logic release_clipped;
  logic release_scaled;

  // Clip the error to 18 bits
  always_ff @(posedge clk) begin
    if (error > 32'sd131071) begin
      clipped <= CLIP_HIGH;
    end else if (error < -32'sd131072) begin
      clipped <= CLIP_LOW;
    end else begin
      clipped <= error[17:0];
    end
  end

  // Multiply by 1170 and round away the low 16 bits
  // 1170 / 2**16 is about 2**11 * 64 / (28 * 2**18), which takes the error from
  // 2**-18 turns of the tone to 2**-11 sample periods.
  always_ff @(posedge clk) begin
    scaled <= 14'((clipped * 30'sd1170 + 30'sd32768) >>> 16);
  end

  // Saturate, and hold at zero until released
  always_ff @(posedge clk) begin
    if (rst || !release_scaled) begin
      est <= '0;
    end else if (scaled > 14'(EST_HIGH)) begin
      est <= EST_HIGH;
    end else if (scaled < 14'(EST_LOW)) begin
      est <= EST_LOW;
    end else begin
      est <= scaled[11:0];
    end
  end

  // Carry the release bit alongside
  always_ff @(posedge clk) begin
    if (rst) begin
      release_clipped <= 1'b0;
      release_scaled <= 1'b0;
    end else begin
      release_clipped <= release_est;
      release_scaled <= release_clipped;
    end
  end

endmodule
