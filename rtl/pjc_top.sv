// Oleron-PJC top level

module pjc_top (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_clk4,
  input  logic        rx_clk5,
  input  logic        rx_clk6,
  input  logic        rx_clk7,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 32 to 34 are the top's own and are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0] scan_out,

  input  logic [63:0] adc_data0,
  input  logic [63:0] adc_data1,
  input  logic [63:0] adc_data2,
  input  logic [63:0] adc_data3,
  input  logic [63:0] adc_data4,
  input  logic [63:0] adc_data5,
  input  logic [63:0] adc_data6,
  input  logic [63:0] adc_data7,
  input  logic        adc_mark0,
  input  logic        adc_mark1,
  input  logic        adc_mark2,
  input  logic        adc_mark3,
  input  logic        adc_mark4,
  input  logic        adc_mark5,
  input  logic        adc_mark6,
  input  logic        adc_mark7,

  output logic [79:0] eq_data0,
  output logic [79:0] eq_data1,
  output logic [79:0] eq_data2,
  output logic [79:0] eq_data3,
  output logic [79:0] eq_data4,
  output logic [79:0] eq_data5,
  output logic [79:0] eq_data6,
  output logic [79:0] eq_data7,
  output logic        eq_valid0,
  output logic        eq_valid1,
  output logic        eq_valid2,
  output logic        eq_valid3,
  output logic        eq_valid4,
  output logic        eq_valid5,
  output logic        eq_valid6,
  output logic        eq_valid7
);

  localparam int NBW = pjc_pkg::NBW;

  logic core_clock;
  logic axi_clock;
  logic est_clock;
  logic ram_clock;
  logic core_reset_sync_n;
  logic axi_reset_sync_n;
  logic [1:0] core_reset_pipe;
  logic [1:0] axi_reset_pipe;
  logic core_reset;
  logic axi_reset;
  logic gate_enable;

  logic ctrl_enable;
  logic ctrl_correct;
  logic [2:0] lp_shift_setting;
  logic [4:0] kp;
  logic [4:0] ki;
  logic [4:0] dm_trim;
  logic [15:0] settle;

  logic cfg_enable;
  logic cfg_clear;
  logic cfg_correct;
  logic latch;
  logic start_load;
  logic [2:0] state;
  logic locked;
  logic [15:0] retries;

  logic [7:0] mark_seen;
  logic [7:0] mark_q;
  logic [7:0][1:0] eb_status;
  logic [7:0][1:0] eb_status_q;
  logic [7:0] overflow;
  logic [7:0] underflow;
  logic deskew_load;
  logic [7:0][4:0] deskew_offsets;
  logic acquired;
  logic lock;
  logic check_fail;
  logic align_error;

  logic [2:0] lp_shift;
  logic [6:0] dm_delay;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic ram_enable;
  logic est_run;
  logic est_release;
  logic dm_valid;

  logic [7:0][19:0] ps_i;
  logic [7:0][19:0] ps_q;
  logic est_reset;
  logic [11:0] est_value;
  logic [11:0] est_out_west;
  logic [11:0] est_out_east;
  logic [7:0][11:0] est_lane;

  logic [7:0][63:0] lane_word;
  logic [7:0][63:0] ram_data;
  // Lane 0's west edge and lane 7's east edge have no neighbor across the row, so those samples go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][NBW-1:0] nb_west_out;
  logic [7:0][NBW-1:0] nb_east_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NBW-1:0] west_wrap_stage;
  logic [NBW-1:0] west_wrap;

  // Select the scan clock in test mode
  pjc_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clock)
  );

  pjc_clock_mux u_axi_mux (
    .clk0    (axi_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (axi_clock)
  );

  // Synchronize the core reset
  pjc_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  // Delay it twice more so that its assertion also reaches the logic on an edge
  always_ff @(posedge core_clock) begin
    core_reset_pipe[0] <= !core_reset_sync_n;
    core_reset_pipe[1] <= core_reset_pipe[0];
  end

  assign core_reset = core_reset_pipe[1];

  // Synchronize the register reset
  pjc_reset_sync u_axi_reset_sync (
    .clk       (axi_clock),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_reset_sync_n)
  );

  always_ff @(posedge axi_clock) begin
    axi_reset_pipe[0] <= !axi_reset_sync_n;
    axi_reset_pipe[1] <= axi_reset_pipe[0];
  end

  assign axi_reset = axi_reset_pipe[1];

  // Gate the estimator and the SRAM clocks
  assign gate_enable = cfg_enable | cfg_clear | core_reset;

  pjc_clock_gate u_est_gate (
    .clk         (core_clock),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (est_clock)
  );

  pjc_clock_gate u_ram_gate (
    .clk         (core_clock),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (ram_clock)
  );

  // Registers
  pjc_regfile u_regfile (
    .axi_clk        (axi_clock),
    .core_clk       (core_clock),
    .axi_reset      (axi_reset),
    .axi_rst_n_sync (axi_reset_sync_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .ctrl_enable    (ctrl_enable),
    .ctrl_correct   (ctrl_correct),
    .lp_shift       (lp_shift_setting),
    .kp             (kp),
    .ki             (ki),
    .dm_trim        (dm_trim),
    .settle         (settle),
    .state          (state),
    .locked         (locked),
    .eq_valid       (eq_valid0),
    .dm_delay       (dm_delay),
    .deskew_offsets (deskew_offsets),
    .retries        (retries),
    .overflow       (overflow),
    .underflow      (underflow),
    .align_error    (align_error)
  );

  // Enable sequence
  pjc_sequencer u_sequencer (
    .clk            (core_clock),
    .rst            (core_reset),
    .register_reset (axi_reset),
    .enable         (ctrl_enable),
    .acquired       (acquired),
    .lock           (lock),
    .check_fail     (check_fail),
    .released       (est_release),
    .cfg_enable     (cfg_enable),
    .cfg_clear      (cfg_clear),
    .latch          (latch),
    .start_load     (start_load),
    .state          (state),
    .locked         (locked),
    .retries        (retries)
  );

  // Register the lane status alike for all lanes
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      mark_q <= '0;
      eb_status_q <= '0;
    end else begin
      mark_q <= mark_seen;
      eb_status_q <= eb_status;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      overflow[k] = eb_status_q[k][0];
      underflow[k] = eb_status_q[k][1];
    end
  end

  // Deskew
  pjc_deskew u_deskew (
    .clk            (core_clock),
    .rst            (core_reset),
    .register_reset (axi_reset),
    .active         (cfg_enable),
    .start_load     (start_load),
    .mark           (mark_q),
    .load           (deskew_load),
    .offsets        (deskew_offsets),
    .acquired       (acquired),
    .lock           (lock),
    .check_fail     (check_fail),
    .align_error    (align_error)
  );

  // Delay matching
  pjc_dm_ctrl u_dm_ctrl (
    .clk           (core_clock),
    .rst           (core_reset),
    .latch         (latch),
    .lp_setting    (lp_shift_setting),
    .trim_setting  (dm_trim),
    .settle        (settle),
    .run           (cfg_enable),
    .lock          (lock),
    .lp_shift      (lp_shift),
    .dm_delay      (dm_delay),
    .write_address (write_address),
    .read_address  (read_address),
    .ram_enable    (ram_enable),
    .est_run       (est_run),
    .est_release   (est_release),
    .dm_valid      (dm_valid)
  );

  // Carry the correction switch to the lanes
  always_ff @(posedge core_clock) begin
    cfg_correct <= ctrl_correct;
  end

  // Estimator
  // Reset it with every clear too, so that its loops start from zero on each enable.
  assign est_reset = core_reset | cfg_clear;

  pjc_estimator u_est (
    .clk         (est_clock),
    .rst         (est_reset),
    .ps_i        (ps_i),
    .ps_q        (ps_q),
    .est_run     (est_run),
    .est_release (est_release),
    .lp_shift    (lp_shift),
    .kp          (kp),
    .ki          (ki),
    .est         (est_value)
  );

  // Register the estimate once for each half of the row, then repeat it beside each lane
  // The two half registers always hold the same value. Both must stay, because each drives its own half of the row.
  always_ff @(posedge core_clock) begin
    est_out_west <= est_value;
    est_out_east <= est_value;
    for (int k = 0; k < 4; k++) begin
      est_lane[k] <= est_out_west;
      est_lane[k+4] <= est_out_east;
    end
  end

  // Delay-matching SRAMs
  pjc_dm_ram u_ram0 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[0]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[0])
  );

  pjc_dm_ram u_ram1 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[1]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[1])
  );

  pjc_dm_ram u_ram2 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[2]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[2])
  );

  pjc_dm_ram u_ram3 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[3]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[3])
  );

  pjc_dm_ram u_ram4 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[4]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[4])
  );

  pjc_dm_ram u_ram5 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[5]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[5])
  );

  pjc_dm_ram u_ram6 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[6]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[6])
  );

  pjc_dm_ram u_ram7 (
    .clk           (ram_clock),
    .write_enable  (ram_enable),
    .write_address (write_address),
    .write_data    (lane_word[7]),
    .read_enable   (ram_enable),
    .read_address  (read_address),
    .read_data     (ram_data[7])
  );

  // Bring lane 7 of the previous frame to lane 0
  always_ff @(posedge core_clock) begin
    west_wrap_stage <= ram_data[7][63 -: NBW];
    west_wrap <= west_wrap_stage;
  end

  // Lanes
  pjc_lane u_lane0 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk0),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data0),
    .adc_mark        (adc_mark0),
    .eq_data         (eq_data0),
    .eq_valid        (eq_valid0),
    .dm_wdata        (lane_word[0]),
    .dm_rdata        (ram_data[0]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[0]),
    .nb_east_out     (nb_east_out[0]),
    .nb_west_in      (west_wrap),
    .nb_east_in      (nb_west_out[1]),
    .ps_i            (ps_i[0]),
    .ps_q            (ps_q[0]),
    .mark_seen       (mark_seen[0]),
    .eb_status       (eb_status[0]),
    .est             (est_lane[0]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[0]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  pjc_lane u_lane1 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk1),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data1),
    .adc_mark        (adc_mark1),
    .eq_data         (eq_data1),
    .eq_valid        (eq_valid1),
    .dm_wdata        (lane_word[1]),
    .dm_rdata        (ram_data[1]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[1]),
    .nb_east_out     (nb_east_out[1]),
    .nb_west_in      (nb_east_out[0]),
    .nb_east_in      (nb_west_out[2]),
    .ps_i            (ps_i[1]),
    .ps_q            (ps_q[1]),
    .mark_seen       (mark_seen[1]),
    .eb_status       (eb_status[1]),
    .est             (est_lane[1]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[1]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  pjc_lane u_lane2 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk2),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data2),
    .adc_mark        (adc_mark2),
    .eq_data         (eq_data2),
    .eq_valid        (eq_valid2),
    .dm_wdata        (lane_word[2]),
    .dm_rdata        (ram_data[2]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[2]),
    .nb_east_out     (nb_east_out[2]),
    .nb_west_in      (nb_east_out[1]),
    .nb_east_in      (nb_west_out[3]),
    .ps_i            (ps_i[2]),
    .ps_q            (ps_q[2]),
    .mark_seen       (mark_seen[2]),
    .eb_status       (eb_status[2]),
    .est             (est_lane[2]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[2]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  pjc_lane u_lane3 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk3),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data3),
    .adc_mark        (adc_mark3),
    .eq_data         (eq_data3),
    .eq_valid        (eq_valid3),
    .dm_wdata        (lane_word[3]),
    .dm_rdata        (ram_data[3]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[3]),
    .nb_east_out     (nb_east_out[3]),
    .nb_west_in      (nb_east_out[2]),
    .nb_east_in      (nb_west_out[4]),
    .ps_i            (ps_i[3]),
    .ps_q            (ps_q[3]),
    .mark_seen       (mark_seen[3]),
    .eb_status       (eb_status[3]),
    .est             (est_lane[3]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[3]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  pjc_lane u_lane4 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk4),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data4),
    .adc_mark        (adc_mark4),
    .eq_data         (eq_data4),
    .eq_valid        (eq_valid4),
    .dm_wdata        (lane_word[4]),
    .dm_rdata        (ram_data[4]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[4]),
    .nb_east_out     (nb_east_out[4]),
    .nb_west_in      (nb_east_out[3]),
    .nb_east_in      (nb_west_out[5]),
    .ps_i            (ps_i[4]),
    .ps_q            (ps_q[4]),
    .mark_seen       (mark_seen[4]),
    .eb_status       (eb_status[4]),
    .est             (est_lane[4]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[4]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  pjc_lane u_lane5 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk5),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data5),
    .adc_mark        (adc_mark5),
    .eq_data         (eq_data5),
    .eq_valid        (eq_valid5),
    .dm_wdata        (lane_word[5]),
    .dm_rdata        (ram_data[5]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[5]),
    .nb_east_out     (nb_east_out[5]),
    .nb_west_in      (nb_east_out[4]),
    .nb_east_in      (nb_west_out[6]),
    .ps_i            (ps_i[5]),
    .ps_q            (ps_q[5]),
    .mark_seen       (mark_seen[5]),
    .eb_status       (eb_status[5]),
    .est             (est_lane[5]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[5]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  pjc_lane u_lane6 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk6),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data6),
    .adc_mark        (adc_mark6),
    .eq_data         (eq_data6),
    .eq_valid        (eq_valid6),
    .dm_wdata        (lane_word[6]),
    .dm_rdata        (ram_data[6]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[6]),
    .nb_east_out     (nb_east_out[6]),
    .nb_west_in      (nb_east_out[5]),
    .nb_east_in      (nb_west_out[7]),
    .ps_i            (ps_i[6]),
    .ps_q            (ps_q[6]),
    .mark_seen       (mark_seen[6]),
    .eb_status       (eb_status[6]),
    .est             (est_lane[6]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[6]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  pjc_lane u_lane7 (
    .core_clk        (core_clock),
    .rx_clk          (rx_clk7),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data7),
    .adc_mark        (adc_mark7),
    .eq_data         (eq_data7),
    .eq_valid        (eq_valid7),
    .dm_wdata        (lane_word[7]),
    .dm_rdata        (ram_data[7]),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out[7]),
    .nb_east_out     (nb_east_out[7]),
    .nb_west_in      (nb_east_out[6]),
    .nb_east_in      (ram_data[0][pjc_pkg::NBW-1:0]),
    .ps_i            (ps_i[7]),
    .ps_q            (ps_q[7]),
    .mark_seen       (mark_seen[7]),
    .eb_status       (eb_status[7]),
    .est             (est_lane[7]),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (deskew_offsets[7]),
    .cfg_deskew_load (deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Tie the top's own chains until they are stitched
  assign scan_out[34:32] = 3'b000;

endmodule
