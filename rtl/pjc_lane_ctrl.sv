// Lane clocks, resets and run control

module pjc_lane_ctrl (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  input  logic cfg_enable,
  input  logic cfg_clear,
  output logic core_gclk,
  output logic rx_gclk,
  output logic core_flush,
  output logic run,
  output logic rx_flush
);

  logic core_rst_n_sync;
  logic [1:0] core_reset_pipe;
  logic enable_q;
  logic clear_q;
  logic enable_hold;
  logic core_gate_enable;
  logic rx_clk_muxed;
  logic rx_rst_n_sync;
  logic [1:0] rx_reset_pipe;
  logic rx_enable;
  logic rx_clear;
  logic rx_gate_enable;

  // Core reset chain
  pjc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // Delay the reset twice so that its assertion also reaches the logic on an edge
  always_ff @(posedge core_clk) begin
    core_reset_pipe[0] <= !core_rst_n_sync;
    core_reset_pipe[1] <= core_reset_pipe[0];
  end

  // Register the run controls
  always_ff @(posedge core_clk) begin
    if (core_reset_pipe[1]) begin
      enable_q <= 1'b0;
      clear_q <= 1'b0;
      enable_hold <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      clear_q <= cfg_clear;
      enable_hold <= enable_q;
    end
  end

  assign core_flush = core_reset_pipe[1] | clear_q;
  assign run = enable_q;

  // Gate the core tree
  // Keep the gate open one cycle past enable so that eq_valid can fall on a running clock.
  assign core_gate_enable = enable_q | enable_hold | clear_q | core_reset_pipe[1];

  pjc_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_mode),
    .gclk        (core_gclk)
  );

  // Select the receive clock
  pjc_clock_mux u_rx_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (rx_clk_muxed)
  );

  // Receive reset chain
  pjc_reset_sync u_rx_reset_sync (
    .clk       (rx_clk_muxed),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rx_rst_n_sync)
  );

  always_ff @(posedge rx_clk_muxed) begin
    rx_reset_pipe[0] <= !rx_rst_n_sync;
    rx_reset_pipe[1] <= rx_reset_pipe[0];
  end

  // Bring enable and clear into the receive domain
  pjc_sync #(.WIDTH(2)) u_rx_control_sync (
    .clk (rx_clk_muxed),
    .d   ({clear_q, enable_q}),
    .q   ({rx_clear, rx_enable})
  );

  assign rx_flush = rx_reset_pipe[1] | rx_clear;

  // Gate the receive tree
  assign rx_gate_enable = rx_enable | rx_clear | rx_reset_pipe[1];

  pjc_clock_gate u_rx_gate (
    .clk         (rx_clk_muxed),
    .enable      (rx_gate_enable),
    .test_enable (scan_mode),
    .gclk        (rx_gclk)
  );

endmodule
