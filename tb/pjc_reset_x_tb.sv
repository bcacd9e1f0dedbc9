// Four-state reset check of the top level

`timescale 1ns/1ps

module pjc_reset_x_tb;

  localparam real PERIOD_NS = 0.8889;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int AXI_QUIET_CYCLES = 4;
  localparam int LOCK_TIMEOUT = 6000;
  localparam int MAX_ERRORS = 20;
  localparam int SETTLE_FRAMES = 16;
  localparam int LANE_DELAY [8] = '{0, 3, 1, 5, 2, 0, 4, 1};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SETTLE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  logic [63:0] adc_data [8];
  logic [7:0] adc_mark = '0;
  wire [79:0] eq_data [8];
  wire [7:0] eq_valid;

  pjc_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_clk4       (rx_clk[4]),
    .rx_clk5       (rx_clk[5]),
    .rx_clk6       (rx_clk[6]),
    .rx_clk7       (rx_clk[7]),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_data0     (adc_data[0]),
    .adc_data1     (adc_data[1]),
    .adc_data2     (adc_data[2]),
    .adc_data3     (adc_data[3]),
    .adc_data4     (adc_data[4]),
    .adc_data5     (adc_data[5]),
    .adc_data6     (adc_data[6]),
    .adc_data7     (adc_data[7]),
    .adc_mark0     (adc_mark[0]),
    .adc_mark1     (adc_mark[1]),
    .adc_mark2     (adc_mark[2]),
    .adc_mark3     (adc_mark[3]),
    .adc_mark4     (adc_mark[4]),
    .adc_mark5     (adc_mark[5]),
    .adc_mark6     (adc_mark[6]),
    .adc_mark7     (adc_mark[7]),
    .eq_data0      (eq_data[0]),
    .eq_data1      (eq_data[1]),
    .eq_data2      (eq_data[2]),
    .eq_data3      (eq_data[3]),
    .eq_data4      (eq_data[4]),
    .eq_data5      (eq_data[5]),
    .eq_data6      (eq_data[6]),
    .eq_data7      (eq_data[7]),
    .eq_valid0     (eq_valid[0]),
    .eq_valid1     (eq_valid[1]),
    .eq_valid2     (eq_valid[2]),
    .eq_valid3     (eq_valid[3]),
    .eq_valid4     (eq_valid[4]),
    .eq_valid5     (eq_valid[5]),
    .eq_valid6     (eq_valid[6]),
    .eq_valid7     (eq_valid[7])
  );

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  int valid_cycles = 0;
  string phase = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("RESET X ERROR [%s] cycle %0d: %s", phase, cycle, message);
  endfunction

  // Core clock on an absolute grid, axi_clk divided from it and edge-aligned
  initial begin
    automatic longint edge_index = 0;
    automatic real now_ps = 0.0;
    real next_ps;
    forever begin
      edge_index++;
      next_ps = $floor(real'(edge_index) * PERIOD_NS * 500.0 + 0.5);
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      core_clk = ~core_clk;
      if (core_clk)
        axi_clk = ~axi_clk;
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ADC lanes: frame f of lane k leaves on rx edge f + LANE_DELAY[k], with a
  // marker every 256 frames. The samples carry the pilot tone at 28/64.
  function automatic logic [63:0] lane_word(int lane, int frame);
    logic [63:0] word;
    for (int p = 0; p < 8; p++) begin
      int position = 8 * lane + p;
      real tone = 48.0 * $cos(2.0 * 3.14159265358979 * 28.0 * position / 64.0 + 0.3);
      int noise = $urandom_range(8) - 4;
      word[8*p +: 8] = 8'(int'($floor(tone + 0.5)) + noise);
    end
    return word;
  endfunction

  task automatic drive_lane(int lane);
    real offset_ns = PERIOD_NS * (0.13 + 0.097 * lane);
    int frame;
    #(offset_ns);
    for (int edge_index = 0; ; edge_index++) begin
      rx_clk[lane] = 1'b1;
      #(PERIOD_NS / 2.0);
      rx_clk[lane] = 1'b0;
      frame = edge_index + 1 - LANE_DELAY[lane];
      adc_data[lane] = lane_word(lane, frame);
      adc_mark[lane] = frame >= 0 && frame % 256 == 0;
      #(PERIOD_NS / 2.0);
    end
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++)
      adc_data[lane] = '0;
    for (int lane = 0; lane < 8; lane++) begin
      fork
        automatic int index = lane;
        drive_lane(index);
      join_none
    end
  end

  // Control outputs must be known in every cycle once the first reset is over
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(eq_valid))
        fail($sformatf("eq_valid %b", eq_valid));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}))
        fail($sformatf("AXI awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b", s_axi_awready,
                       s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      for (int lane = 0; lane < 8; lane++) begin
        if (eq_valid[lane] === 1'b0 && eq_data[lane] !== '0)
          fail($sformatf("eq_data%0d %h while eq_valid%0d is 0", lane, eq_data[lane], lane));
        if (eq_valid[lane] === 1'b1 && $isunknown(eq_data[lane]))
          fail($sformatf("eq_data%0d %h while eq_valid%0d is 1", lane, eq_data[lane], lane));
      end
      if (eq_valid !== 8'h00 && eq_valid !== 8'hFF)
        fail($sformatf("eq_valid %b differs between lanes", eq_valid));
      if (eq_valid === 8'hFF)
        valid_cycles++;
    end
    if (errors > MAX_ERRORS) begin
      $display("RESET X CHECK FAIL: stopped after %0d errors", errors);
      $error("reset check failed");
      $finish;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-Lite accesses, driven after the rising edge of axi_clk
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 50);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= 50)
      fail($sformatf("write of %h not taken", address));
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      #0.1;
      waited++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      fail($sformatf("write of %h answered bvalid %b bresp %b", address, s_axi_bvalid, s_axi_bresp));
    @(posedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 50);
    #0.1;
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      #0.1;
      waited++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00 || $isunknown(data))
      fail($sformatf("read of %h answered rvalid %b rresp %b rdata %h", address, s_axi_rvalid, s_axi_rresp, data));
    @(posedge axi_clk);
  endtask

  task automatic wait_for_valid();
    int waited = 0;
    while (eq_valid !== 8'hFF && waited < LOCK_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    if (eq_valid !== 8'hFF)
      fail($sformatf("eq_valid not high %0d cycles after the enable", LOCK_TIMEOUT));
    else
      $display("[%s] eq_valid high after %0d cycles", phase, waited);
  endtask

  // Assert a reset away from both clock edges, hold it, release it the same way
  task automatic pulse_reset(bit core, bit axi, int core_length);
    @(negedge core_clk);
    #(PERIOD_NS * 0.3);
    if (core)
      core_rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    #(PERIOD_NS * core_length);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    int seen;
    $display("[reset] pjc_top from an unknown state, core_rst_n and axi_rst_n low together");

    // Both resets from time zero, canceller disabled by the reset values
    #(PERIOD_NS * (CORE_RESET_CYCLES + 4) + 0.27);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    phase = "disabled";
    core_cycles(2 * AXI_QUIET_CYCLES + 300);
    if (valid_cycles != 0)
      fail("eq_valid rose with the canceller disabled");
    axi_read(ADDR_ID, data);
    if (data !== 32'h504A4301)
      fail($sformatf("ID reads %h", data));
    axi_read(ADDR_CTRL, data);
    if (data !== 32'h00000002)
      fail($sformatf("CTRL reads %h after reset", data));
    $display("[%s] outputs known and idle, ID %h", phase, 32'h504A4301);

    // core_rst_n alone with the canceller disabled
    phase = "core reset, disabled";
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    core_cycles(200);
    if (valid_cycles != 0)
      fail("eq_valid rose with the canceller disabled");
    $display("[%s] outputs known and idle", phase);

    // Enable and run through lock, so every loop accumulator feeds eq_data
    phase = "enable";
    axi_write(ADDR_SETTLE, SETTLE_FRAMES);
    axi_write(ADDR_CTRL, 32'h3);
    wait_for_valid();
    seen = valid_cycles;
    core_cycles(200);
    if (valid_cycles - seen != 200)
      fail($sformatf("eq_valid high in %0d of 200 cycles after it rose", valid_cycles - seen));
    axi_read(ADDR_STATUS, data);
    $display("[%s] STATUS %h, %0d valid cycles", phase, data, valid_cycles);

    // core_rst_n alone in mid-traffic: the register file keeps CTRL.enable
    phase = "core reset, running";
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    core_cycles(8);
    if (eq_valid !== 8'h00)
      fail("eq_valid still high after core_rst_n");
    wait_for_valid();
    core_cycles(100);

    // axi_rst_n alone in mid-traffic: the reset values disable the canceller
    phase = "axi reset, running";
    pulse_reset(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
    core_cycles(2 * AXI_QUIET_CYCLES + 40);
    if (eq_valid !== 8'h00)
      fail("eq_valid still high after axi_rst_n");
    seen = valid_cycles;
    core_cycles(300);
    if (valid_cycles != seen)
      fail("eq_valid rose after axi_rst_n");
    axi_read(ADDR_CTRL, data);
    if (data !== 32'h00000002)
      fail($sformatf("CTRL reads %h after axi_rst_n", data));

    // Both resets together from the disabled state
    phase = "both resets";
    pulse_reset(1'b1, 1'b1, CORE_RESET_CYCLES);
    core_cycles(200);
    if (valid_cycles != seen)
      fail("eq_valid rose after both resets");

    if (errors == 0)
      $display("RESET X CHECK PASS: %0d valid cycles checked", valid_cycles);
    else begin
      $display("RESET X CHECK FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 40000);
    fail("watchdog");
    $display("RESET X CHECK FAIL: watchdog");
    $error("reset check failed");
    $finish;
  end

endmodule
