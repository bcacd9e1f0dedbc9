// Lane correction filter

module pjc_lane_filter #(
  parameter int TAPS = pjc_pkg::TAPS
) (
  input  logic                       clk,
  input  logic                       flush,
  input  logic                       run,
  input  logic [63:0]                dm_rdata,
  input  logic                       dm_valid,
  input  logic [8*(TAPS-1)/2-1:0]    nb_west_in,
  input  logic [8*(TAPS-1)/2-1:0]    nb_east_in,
  input  logic [11:0]                est,
  input  logic                       cfg_correct,
  output logic [8*(TAPS-1)/2-1:0]    nb_west_out,
  output logic [8*(TAPS-1)/2-1:0]    nb_east_out,
  output logic [79:0]                eq_data,
  output logic                       eq_valid
);

  localparam int NB = (TAPS - 1) / 2;
  localparam int NBW = 8 * NB;

  logic [63:0] rdata_q;
  logic [63:0] own_q;
  logic [NBW-1:0] west_q;
  logic [NBW-1:0] east_q;
  logic [2*NBW+63:0] extended;
  logic [11:0] est_q;
  logic correct_q;
  logic [9:3] valid;
  logic emit;

  // Register the SRAM word and pass its edges on
  always_ff @(posedge clk) begin
    rdata_q <= dm_rdata;
  end

  assign nb_west_out = rdata_q[NBW-1:0];
  assign nb_east_out = rdata_q[63 -: NBW];

  // Align the own word with the neighbor samples
  always_ff @(posedge clk) begin
    own_q <= rdata_q;
    west_q <= nb_west_in;
    east_q <= nb_east_in;
  end

  assign extended = {east_q, own_q, west_q};

  // Register the estimate
  always_ff @(posedge clk) begin
    est_q <= est;
    correct_q <= cfg_correct;
  end

  // Carry the valid bit along the pipeline
  always_ff @(posedge clk) begin
    if (flush) begin
      valid <= '0;
    end else begin
      valid[3] <= dm_valid;
      for (int stage = 4; stage <= 9; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // Drop the word in the cycle a flush starts, so that eq_data falls together with eq_valid
  assign emit = valid[9] & run & !flush;

  always_ff @(posedge clk) begin
    if (flush) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= emit;
    end
  end

  // Correct each position
  for (genvar p = 0; p < 8; p++) begin : g_position
    pjc_lane_corr #(.TAPS(TAPS)) u_corr (
      .clk     (clk),
      .window  (extended[8*p +: 8*TAPS]),
      .est     (est_q),
      .correct (correct_q),
      .emit    (emit),
      .sample  (eq_data[10*p +: 10])
    );
  end

endmodule
