// Oleron-PJC lane

module pjc_lane #(
  parameter int TAPS = pjc_pkg::TAPS
) (
  input  logic                    core_clk,
  input  logic                    rx_clk,
  input  logic                    scan_clk,
  input  logic                    core_rst_n,
  input  logic [63:0]             adc_data,
  input  logic                    adc_mark,
  output logic [79:0]             eq_data,
  output logic                    eq_valid,
  output logic [63:0]             dm_wdata,
  input  logic [63:0]             dm_rdata,
  input  logic                    dm_valid,
  output logic [8*(TAPS-1)/2-1:0] nb_west_out,
  output logic [8*(TAPS-1)/2-1:0] nb_east_out,
  input  logic [8*(TAPS-1)/2-1:0] nb_west_in,
  input  logic [8*(TAPS-1)/2-1:0] nb_east_in,
  output logic [19:0]             ps_i,
  output logic [19:0]             ps_q,
  output logic                    mark_seen,
  output logic [1:0]              eb_status,
  input  logic [11:0]             est,
  input  logic                    cfg_enable,
  input  logic                    cfg_clear,
  input  logic                    cfg_correct,
  input  logic [4:0]              cfg_deskew,
  input  logic                    cfg_deskew_load,
  input  logic                    scan_mode,
  // The chains are stitched after placement, so the RTL leaves the scan inputs unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  logic core_gclk;
  logic rx_gclk;
  logic core_flush;
  logic run;
  logic rx_flush;
  logic [63:0] word;

  // Check the derivative length
  if (TAPS < 5 || TAPS > 13 || TAPS % 2 == 0) begin : g_taps_check
    $error("TAPS must be odd, 5 to 13, not %0d", TAPS);
  end

  // Clocks, resets and run control
  pjc_lane_ctrl u_ctrl (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (cfg_enable),
    .cfg_clear  (cfg_clear),
    .core_gclk  (core_gclk),
    .rx_gclk    (rx_gclk),
    .core_flush (core_flush),
    .run        (run),
    .rx_flush   (rx_flush)
  );

  // Elastic buffer
  pjc_lane_eb u_eb (
    .rx_gclk         (rx_gclk),
    .rx_flush        (rx_flush),
    .adc_data        (adc_data),
    .adc_mark        (adc_mark),
    .core_gclk       (core_gclk),
    .core_flush      (core_flush),
    .cfg_deskew      (cfg_deskew),
    .cfg_deskew_load (cfg_deskew_load),
    .word            (word),
    .dm_wdata        (dm_wdata),
    .mark_seen       (mark_seen),
    .eb_status       (eb_status)
  );

  // Tone mixer
  pjc_lane_mixer u_mixer (
    .clk  (core_gclk),
    .word (word),
    .ps_i (ps_i),
    .ps_q (ps_q)
  );

  // Correction filter
  pjc_lane_filter #(.TAPS(TAPS)) u_filter (
    .clk         (core_gclk),
    .flush       (core_flush),
    .run         (run),
    .dm_rdata    (dm_rdata),
    .dm_valid    (dm_valid),
    .nb_west_in  (nb_west_in),
    .nb_east_in  (nb_east_in),
    .est         (est),
    .cfg_correct (cfg_correct),
    .nb_west_out (nb_west_out),
    .nb_east_out (nb_east_out),
    .eq_data     (eq_data),
    .eq_valid    (eq_valid)
  );

  // Tie the chain outputs until stitching
  assign scan_out = '0;

endmodule
