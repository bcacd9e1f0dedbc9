// Oleron-PJC top-level testbench

`timescale 1ns/1ps

module pjc_tb;

  localparam int LANES = 8;
  localparam int MARK_PERIOD = 256;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_PARAMS = 32;
  localparam int MAX_CANDIDATES = 16;
  localparam int RX_PERIOD_PS = 889;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_LP      = 12'h008;
  localparam logic [11:0] REG_LOOP    = 12'h00C;
  localparam logic [11:0] REG_TRIM    = 12'h010;
  localparam logic [11:0] REG_SETTLE  = 12'h014;
  localparam logic [11:0] REG_STATUS  = 12'h018;
  localparam logic [11:0] REG_ERRORS  = 12'h01C;
  localparam logic [11:0] REG_DESKEW0 = 12'h020;
  localparam logic [11:0] REG_DESKEW1 = 12'h024;
  localparam logic [11:0] REG_RETRIES = 12'h028;
  localparam logic [31:0] ID_VALUE    = 32'h504A4301;

  // Sequencer states in STATUS
  localparam int STATE_OFF = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_START = 2;
  localparam int STATE_ACQUIRE = 3;
  localparam int STATE_CHECK = 4;
  localparam int STATE_SETTLE = 5;
  localparam int STATE_RUN = 6;

  // Fixed latencies and reset lengths
  localparam int L_EST = 29;
  localparam int L_DATA = 7;
  localparam int MAX_OFFSET = 18;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;

  // Bound the core cycles from a disable or reset to eq_valid low, which pass through the
  // sequencer, the reset synchronizers and the lane's port registers
  localparam int FALL_CYCLES = 8;
  localparam int AXI_FALL_CYCLES = 14;
  localparam int CORRECT_CYCLES = 12;

  // Allow the lanes' receive gates to close after STATUS shows OFF, and hold each idle spell
  localparam int GATE_CLOSE_CYCLES = 8;
  localparam int IDLE_SPELL_CYCLES = 300;

  // An enable is written this many frames before the marker that deskew must acquire on,
  // which covers the 32 cycles of CLEAR and START with a margin of about 20.
  localparam int ENABLE_LEAD = 56;

  localparam int BOTH = 0;
  localparam int CORE_ONLY = 1;
  localparam int AXI_ONLY = 2;

  string  test_name = "";
  string  case_name = "";
  real    period_ns = 0.8889;
  int     core_period_ps = 0;
  real    watchdog_ns = 0.0;
  int     errors = 0;

  // Spells in which every root clock gate must stay closed
  bit     gates_quiet = 0;

  // Case
  logic [523:0] stim [MAX_FRAMES];
  logic [35:0]  params [MAX_PARAMS];
  int           frames = 0;
  int           expected_frames = 0;
  int           candidates = 0;
  int           settle = 0;
  logic [31:0]  lp_value = '0;
  logic [31:0]  loop_value = '0;
  logic [31:0]  trim_value = '0;
  logic [31:0]  ctrl_value = '0;
  int           candidate [MAX_CANDIDATES];
  int           wrap_frames = 0;

  // Clocks and resets
  logic   core_clk = 0;
  logic   axi_clk = 0;
  logic   scan_clk = 0;
  logic   core_rst_n = 0;
  logic   axi_rst_n = 0;
  longint core_rise_ps = 0;

  // Lanes
  int     lane_first_edge_ps [LANES] = '{100, 445, 210, 880, 600, 330, 760, 500};
  int     lane_delay [LANES] = '{default: 0};
  int     lane_stretch_ps [LANES] = '{default: 0};
  int     lane_stretch_request [LANES] = '{default: 0};
  int     lane_stretch_done [LANES];
  int     lane_advance_ps [LANES] = '{default: 0};
  int     lane_advance_request [LANES] = '{default: 0};
  int     lane_advance_done [LANES];
  longint lane_hide_from [LANES] = '{default: -1};
  longint lane_hide_to [LANES] = '{default: -1};
  bit     lane_hide [LANES];
  bit     stream = 0;
  logic [LANES-1:0] rx_clk;
  int     lane_frame [LANES];
  longint lane_count [LANES];
  longint lane_anchor_ps [LANES];
  logic [64:0] lane_word [LANES];

  // Design ports
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [34:0]  scan_out;
  logic [639:0] eq_data;
  logic [7:0]   eq_valid;

  // Core and register clocks, rising edges aligned
  initial begin : core_clock
    wait (core_period_ps > 0);
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      core_rise_ps = now_ps();
      #((core_period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  // ADC lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pjc_tb_lane_driver u_driver (
      .period_ps       (RX_PERIOD_PS),
      .first_edge_ps   (lane_first_edge_ps[k]),
      .stream          (stream),
      .delay           (lane_delay[k]),
      .wrap            (wrap_frames),
      .stretch_ps      (lane_stretch_ps[k]),
      .stretch_request (lane_stretch_request[k]),
      .stretch_done    (lane_stretch_done[k]),
      .advance_ps      (lane_advance_ps[k]),
      .advance_request (lane_advance_request[k]),
      .advance_done    (lane_advance_done[k]),
      .hide_from       (lane_hide_from[k]),
      .hide_to         (lane_hide_to[k]),
      .rx_clk          (rx_clk[k]),
      .frame           (lane_frame[k]),
      .hide            (lane_hide[k]),
      .count           (lane_count[k]),
      .anchor_ps       (lane_anchor_ps[k])
    );

    assign lane_word[k] = lane_frame[k] >= 0 ? stim[lane_frame[k]][65 * k +: 65] & {!lane_hide[k], {64{1'b1}}} : 65'd0;
  end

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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (35'd0),
    .scan_out      (scan_out),
    .adc_data0     (lane_word[0][63:0]),
    .adc_data1     (lane_word[1][63:0]),
    .adc_data2     (lane_word[2][63:0]),
    .adc_data3     (lane_word[3][63:0]),
    .adc_data4     (lane_word[4][63:0]),
    .adc_data5     (lane_word[5][63:0]),
    .adc_data6     (lane_word[6][63:0]),
    .adc_data7     (lane_word[7][63:0]),
    .adc_mark0     (lane_word[0][64]),
    .adc_mark1     (lane_word[1][64]),
    .adc_mark2     (lane_word[2][64]),
    .adc_mark3     (lane_word[3][64]),
    .adc_mark4     (lane_word[4][64]),
    .adc_mark5     (lane_word[5][64]),
    .adc_mark6     (lane_word[6][64]),
    .adc_mark7     (lane_word[7][64]),
    .eq_data0      (eq_data[79:0]),
    .eq_data1      (eq_data[159:80]),
    .eq_data2      (eq_data[239:160]),
    .eq_data3      (eq_data[319:240]),
    .eq_data4      (eq_data[399:320]),
    .eq_data5      (eq_data[479:400]),
    .eq_data6      (eq_data[559:480]),
    .eq_data7      (eq_data[639:560]),
    .eq_valid0     (eq_valid[0]),
    .eq_valid1     (eq_valid[1]),
    .eq_valid2     (eq_valid[2]),
    .eq_valid3     (eq_valid[3]),
    .eq_valid4     (eq_valid[4]),
    .eq_valid5     (eq_valid[5]),
    .eq_valid6     (eq_valid[6]),
    .eq_valid7     (eq_valid[7])
  );

  pjc_tb_axi_master u_axi (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .core_period_ps (core_period_ps),
    .awaddr         (s_axi_awaddr),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .wdata          (s_axi_wdata),
    .wstrb          (s_axi_wstrb),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .bresp          (s_axi_bresp),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .araddr         (s_axi_araddr),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready)
  );

  pjc_tb_scoreboard u_scoreboard (
    .clk      (core_clk),
    .valid    (eq_valid),
    .data     (eq_data),
    .scan_out (scan_out)
  );

  // Copy the time into a variable first, because this simulator scales $realtime in an expression to whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Reporting

  bit finished = 0;

  task automatic progress(input string text);
    if (!finished) $display("[%0.3f ns] %s", $realtime, text);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 30 && !finished) $display("[%0.3f ns] ERROR: %s", $realtime, text);
  endtask

  // End the run; the caller never returns, because the simulator lets it run on after $finish
  task automatic finish_run();
    int total;
    if (finished) forever @(posedge core_clk);
    finished = 1;
    u_axi.judge = 0;
    u_scoreboard.judge = 0;
    total = errors + u_axi.errors + u_scoreboard.errors;
    $display("FIGURE cycles %0d", u_scoreboard.cycle);
    if (total == 0) begin
      $display("[%0.3f ns] run %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0.3f ns] run %s: %0d errors (bench %0d, AXI %0d, scoreboard %0d)",
               $realtime, test_name, total, errors, u_axi.errors, u_scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge core_clk);
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    lines;
    int    marked;
    folder = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = {4'hF, 32'h0};
    foreach (stim[i]) stim[i] = {4'hF, 520'h0};
    if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "stim.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end

    // Read the settings
    $readmemh({folder, "params.hex"}, params);
    lines = 0;
    while (lines < MAX_PARAMS && params[lines][35:32] == 4'h0) lines++;
    frames = params[0][31:0];
    expected_frames = params[1][31:0];
    candidates = params[2][31:0];
    settle = params[3][31:0];
    lp_value = params[4][31:0];
    loop_value = params[5][31:0];
    trim_value = params[6][31:0];
    ctrl_value = params[7][31:0];
    if (lines < 8 || candidates < 1 || candidates > MAX_CANDIDATES || lines < 8 + candidates
        || frames < MARK_PERIOD || frames > MAX_FRAMES || ctrl_value[0] !== 1'b1) begin
      fail($sformatf("params.hex of %s is not usable (%0d lines)", name, lines));
      finish_run();
    end
    for (int c = 0; c < candidates; c++) candidate[c] = params[8 + c][31:0];

    // Read the frames and check the marker rule
    $readmemh({folder, "stim.hex"}, stim);
    lines = 0;
    while (lines < MAX_FRAMES && stim[lines][523:520] == 4'h0) lines++;
    if (lines != frames) begin
      fail($sformatf("stim.hex of %s has %0d frames, params.hex says %0d", name, lines, frames));
      finish_run();
    end
    for (int f = 0; f < frames; f++) begin
      marked = 0;
      for (int k = 0; k < LANES; k++) marked += stim[f][65 * k + 64];
      if (marked != (f % MARK_PERIOD == 0 ? LANES : 0)) begin
        fail($sformatf("stim.hex of %s: frame %0d has %0d markers", name, f, marked));
        finish_run();
      end
    end

    // Read the expected frames
    lines = u_scoreboard.load({folder, "expect.hex"}, expected_frames);
    if (lines != candidates * expected_frames) begin
      fail($sformatf("expect.hex of %s has %0d lines, expected %0d", name, lines, candidates * expected_frames));
      finish_run();
    end
    u_scoreboard.candidate_count = candidates;
    for (int c = 0; c < candidates; c++) u_scoreboard.candidate[c] = candidate[c];

    // Repeat the case on a whole number of marker periods, so markers stay 256 frames apart
    wrap_frames = frames / MARK_PERIOD * MARK_PERIOD;
    progress($sformatf("case %s: %0d frames, %0d candidates of %0d frames, SETTLE %0d, LP 0x%0h, LOOP 0x%04h, TRIM %0d, CTRL 0x%0h",
                       name, frames, candidates, expected_frames, settle, lp_value, loop_value, trim(), ctrl_value));
  endtask

  // Derived settings

  function automatic int trim();
    return int'($signed(trim_value[4:0]));
  endfunction

  function automatic int group_delay();
    int shift;
    shift = lp_value[2:0] > 5 ? 5 : int'(lp_value[2:0]);
    return 2 * ((1 << shift) - 1);
  endfunction

  function automatic int dm_delay();
    return L_EST + group_delay() - L_DATA + trim();
  endfunction

  // Register access

  // Post a request to the AXI4-Lite master and wait for it
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit hold_in_reset, output logic [1:0] resp, output bit done);
    u_axi.write_addr = addr;
    u_axi.write_data = data;
    u_axi.write_strb = strb;
    u_axi.write_hold = hold_in_reset;
    u_axi.write_request++;
    @(u_axi.write_finished);
    resp = u_axi.write_resp;
    done = u_axi.write_done;
  endtask

  task automatic axi_read(input logic [11:0] addr, input bit hold_in_reset,
                          output logic [31:0] data, output logic [1:0] resp, output bit done);
    u_axi.read_addr = addr;
    u_axi.read_hold = hold_in_reset;
    u_axi.read_request++;
    @(u_axi.read_finished);
    data = u_axi.read_data;
    resp = u_axi.read_resp;
    done = u_axi.read_done;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, strb, 0, resp, done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, 0, data, resp, done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== want) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, seen, want));
  endtask

  task automatic reg_field(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, seen, want, mask));
  endtask

  task automatic configure();
    reg_write(REG_LP, lp_value);
    reg_write(REG_LOOP, loop_value);
    reg_write(REG_TRIM, trim_value);
    reg_write(REG_SETTLE, settle);
    reg_expect(REG_LP, lp_value, "LP");
    reg_expect(REG_LOOP, loop_value, "LOOP");
    reg_expect(REG_TRIM, trim_value, "TRIM");
    reg_expect(REG_SETTLE, settle, "SETTLE");
  endtask

  function automatic string state_name(input int state);
    case (state)
      STATE_OFF:     return "OFF";
      STATE_CLEAR:   return "CLEAR";
      STATE_START:   return "START";
      STATE_ACQUIRE: return "ACQUIRE";
      STATE_CHECK:   return "CHECK";
      STATE_SETTLE:  return "SETTLE";
      STATE_RUN:     return "RUN";
      default:       return $sformatf("code %0d", state);
    endcase
  endfunction

  task automatic expect_state(input int state, input string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'(state))
      fail($sformatf("%s: STATUS 0x%08h shows %s, expected %s", when, status, state_name(status[2:0]), state_name(state)));
  endtask

  // Poll STATUS until the sequencer reaches a state
  task automatic wait_state(input int state, input int cycles, input string when);
    logic [31:0] status;
    longint      start;
    start = u_scoreboard.cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] === 3'(state)) return;
      if (u_scoreboard.cycle - start > cycles) begin
        fail($sformatf("%s: STATUS 0x%08h, still not %s after %0d cycles", when, status, state_name(state), cycles));
        return;
      end
    end
  endtask

  // Reset

  task automatic power_on();
    progress("reset");
    core_rst_n = 0;
    axi_rst_n = 0;
    repeat (12) @(posedge core_clk);
    u_scoreboard.judge = 1;
    u_axi.judge = 1;
    repeat (12) @(posedge core_clk);
    u_axi.align();
    core_rst_n = 1;
    axi_rst_n = 1;
    u_axi.idle(5);
  endtask

  // Assert a reset for exactly its minimum length from now
  task automatic reset_pulse(input int kind);
    if (kind != AXI_ONLY) core_rst_n = 0;
    if (kind != CORE_ONLY) axi_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(0.1);
    core_rst_n = 1;
    axi_rst_n = 1;
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      BOTH:      return "both resets";
      CORE_ONLY: return "core_rst_n alone";
      default:   return "axi_rst_n alone";
    endcase
  endfunction

  // Frame scheduling

  // Case frame that the lane furthest ahead is sending, unwrapped, updated every core cycle
  longint leading = -1000000;

  always @(posedge core_clk) begin
    longint lead;
    lead = -1000000;
    for (int k = 0; k < LANES; k++) begin
      if (lane_count[k] >= 0 && lane_count[k] - lane_delay[k] > lead) lead = lane_count[k] - lane_delay[k];
    end
    leading = lead;
  end

  function automatic longint leading_frame();
    return leading;
  endfunction

  task automatic wait_leading(input longint target);
    while (leading_frame() < target) @(posedge core_clk);
  endtask

  // Candidate block for a lock on an unwrapped frame, or -1 if the case cannot follow that lock
  function automatic int candidate_for(input longint lock, input int words);
    longint first;
    longint last;
    first = lock - 1;
    last = lock + settle + words + group_delay() + trim() + 2;
    if (first < 0 || first / wrap_frames != last / wrap_frames) return -1;
    for (int c = 0; c < candidates; c++) begin
      if (candidate[c] == lock % wrap_frames && candidate[c] + settle + words <= frames) return c;
    end
    return -1;
  endfunction

  // Start the case streams behind an enable, so deskew acquires on frame 0 and locks on frame 256
  task automatic enable_then_stream(input int words, output int chosen, output longint lock);
    lock = MARK_PERIOD;
    chosen = candidate_for(lock, words);
    if (chosen < 0) begin
      fail($sformatf("the case has no candidate for a lock on frame %0d", lock));
      finish_run();
    end
    u_scoreboard.arm(chosen, words);
    reg_write(REG_CTRL, ctrl_value);
    repeat (ENABLE_LEAD) @(posedge core_clk);
    stream = 1;
    progress($sformatf("enabled, streams started, lock expected on frame %0d", lock));
  endtask

  // Enable so that deskew acquires on a marker whose lock the case covers; with no words to
  // check any marker will do
  task automatic enable_on_slot(input int words, input int extra_rounds, input int lead,
                                output int chosen, output longint lock);
    longint marker;
    int     tries;
    marker = (leading_frame() + lead + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD;
    chosen = -1;
    tries = 0;
    forever begin
      lock = marker + MARK_PERIOD * (1 + extra_rounds);
      if (words == 0) break;
      chosen = candidate_for(lock, words);
      if (chosen >= 0) break;
      marker += MARK_PERIOD;
      tries++;
      if (tries > 64) begin
        fail("no marker slot fits the case");
        finish_run();
      end
    end
    wait_leading(marker - lead);
    u_scoreboard.arm(chosen, words);
    reg_write(REG_CTRL, ctrl_value);
    if (words > 0)
      progress($sformatf("enabled before marker frame %0d, lock expected on frame %0d (case frame %0d)",
                         marker, lock, candidate[chosen]));
    else
      progress($sformatf("enabled before marker frame %0d, lock expected on frame %0d", marker, lock));
  endtask

  // Wait for the armed valid words to be checked
  task automatic wait_words(input longint lock, input int words);
    logic [31:0] status;
    longint      deadline;
    deadline = lock + settle + words + 160;
    while (!u_scoreboard.done && leading_frame() < deadline) @(posedge core_clk);
    if (!u_scoreboard.done) begin
      reg_read(REG_STATUS, status);
      fail($sformatf("no checked valid words by frame %0d (lock expected on %0d); STATUS 0x%08h (%s)",
                     deadline, lock, status, state_name(status[2:0])));
    end
  endtask

  // Wait until the lock frame has passed and check that deskew has locked
  task automatic expect_locked(input longint lock, input string when);
    logic [31:0] status;
    wait_leading(lock + 40);
    reg_read(REG_STATUS, status);
    if (status[3] !== 1'b1 || (status[2:0] !== 3'(STATE_SETTLE) && status[2:0] !== 3'(STATE_RUN)))
      fail($sformatf("%s: STATUS 0x%08h (%s) after lock frame %0d, expected locked", when, status, state_name(status[2:0]), lock));
    else
      progress($sformatf("%s: locked, STATUS 0x%08h", when, status));
  endtask

  // Deskew offsets

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && (value < 0) != (divisor < 0)) quotient--;
    return quotient;
  endfunction

  // The offsets must equal the lanes' frame delays up to the one-word step that each lane's
  // rx_clk phase makes at the start load, which falls at one unknown instant for all lanes.
  task automatic check_deskew(input logic [31:0] low, input logic [31:0] high);
    int     offset [LANES];
    longint arrival [LANES];
    longint latest;
    longint sample;
    longint reference;
    bit     fits;
    bit     same;
    int     smallest;
    string  text;
    latest = 0;
    smallest = 1000;
    for (int k = 0; k < LANES; k++) begin
      logic [7:0] field;
      field = k < 4 ? low[8 * k +: 8] : high[8 * (k - 4) +: 8];
      offset[k] = field[4:0];
      if (field[7:5] !== 3'b000) fail($sformatf("DESKEW field of lane %0d has bits above [4:0]: 0x%02h", k, field));
      if (offset[k] > MAX_OFFSET) fail($sformatf("DESKEW offset of lane %0d is %0d, above %0d", k, offset[k], MAX_OFFSET));
      if (offset[k] < smallest) smallest = offset[k];
      arrival[k] = lane_anchor_ps[k] + longint'(lane_delay[k]) * RX_PERIOD_PS;
      if (k == 0 || arrival[k] > latest) latest = arrival[k];
    end
    fits = 0;
    for (int m = 0; m < LANES && !fits; m++) begin
      sample = lane_anchor_ps[m] + 1;
      reference = offset[0] + lane_delay[0] - floor_div(sample - lane_anchor_ps[0], RX_PERIOD_PS);
      same = 1;
      for (int k = 1; k < LANES; k++) begin
        if (offset[k] + lane_delay[k] - floor_div(sample - lane_anchor_ps[k], RX_PERIOD_PS) != reference) same = 0;
      end
      fits = same;
    end
    text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, $sformatf(" %0d(%0.2f)", offset[k], real'(latest - arrival[k]) / RX_PERIOD_PS)};
    if (!fits || smallest != 0) begin
      fail({"DESKEW offsets do not match the lane skews; offset(skew in cycles) of lanes 0..7:", text});
      for (int k = 0; k < LANES; k++)
        $display("    lane %0d: word 0 edge at %0d ps, delay %0d frames", k, lane_anchor_ps[k], lane_delay[k]);
    end
    else progress({"DESKEW offsets (skew in cycles) of lanes 0..7:", text});
  endtask

  // Check the registers of a locked, running canceller
  task automatic check_running(input int retries);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'(STATE_RUN)) fail($sformatf("STATUS 0x%08h shows %s while running", status, state_name(status[2:0])));
    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h is not locked while running", status));
    if (status[4] !== 1'b1) fail($sformatf("STATUS 0x%08h shows eq_valid low while it is high", status));
    if (status[14:8] !== 7'(dm_delay())) fail($sformatf("STATUS DM_DELAY is %0d, expected %0d", status[14:8], dm_delay()));
    reg_read(REG_DESKEW0, low);
    reg_read(REG_DESKEW1, high);
    check_deskew(low, high);
    reg_expect(REG_ERRORS, 32'h0, "ERRORS while running cleanly");
    reg_read(REG_RETRIES, value);
    if (value !== retries) fail($sformatf("RETRIES reads %0d, expected %0d", value, retries));
    progress($sformatf("running: STATUS 0x%08h, DM_DELAY %0d", status, status[14:8]));
  endtask

  // Disable and check that eq_valid falls
  task automatic disable_canceller(input string when);
    longint start;
    u_scoreboard.fall_allowed = u_scoreboard.running;
    start = u_scoreboard.cycle;
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    if (u_scoreboard.fall_allowed) begin
      repeat (FALL_CYCLES + 4) @(posedge core_clk);
      if (u_scoreboard.running) fail($sformatf("%s: eq_valid still high %0d cycles after the disable", when, FALL_CYCLES + 4));
      else progress($sformatf("%s: eq_valid fell %0d core cycles after the disable was offered", when, u_scoreboard.fall_cycle - start));
    end
    wait_state(STATE_OFF, 400, when);
  endtask

  // Move every lane's case frames to skew_ps after one instant that sits phase_ps after a core_clk edge
  task automatic set_skew(input int skew_ps [LANES], input int phase_ps);
    longint latest;
    longint base;
    longint target;
    latest = lane_anchor_ps[0];
    for (int k = 1; k < LANES; k++) if (lane_anchor_ps[k] > latest) latest = lane_anchor_ps[k];
    base = core_rise_ps + phase_ps;
    base -= floor_div(base - latest - RX_PERIOD_PS, core_period_ps) * core_period_ps;
    for (int k = 0; k < LANES; k++) begin
      target = base + skew_ps[k] - lane_anchor_ps[k];
      lane_delay[k] = int'(target / RX_PERIOD_PS);
      lane_stretch_ps[k] = int'(target % RX_PERIOD_PS);
      lane_stretch_request[k]++;
    end
    for (int k = 0; k < LANES; k++) begin
      while (lane_stretch_done[k] != lane_stretch_request[k]) @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Expected word with the correction off: every sample times 4
  function automatic logic [639:0] plain_frame(input longint frame);
    logic [639:0] word;
    logic [523:0] line;
    line = stim[int'(frame % wrap_frames)];
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < 8; p++) word[80 * k + 10 * p +: 10] = {line[65 * k + 8 * p +: 8], 2'b00};
    end
    return word;
  endfunction

  // Clear CTRL.correct while running and expect plain words from a few cycles after the write
  task automatic check_correct_off(input longint lock, input int cycles);
    longint start;
    longint index;
    logic [639:0] want;
    int     plain;
    bit     reported;
    start = u_scoreboard.cycle;
    plain = 0;
    reported = 0;
    reg_write(REG_CTRL, ctrl_value & ~32'h2);
    while (u_scoreboard.cycle - start < CORRECT_CYCLES + cycles) begin
      @(negedge core_clk);
      #(0.05);
      index = u_scoreboard.cycle - u_scoreboard.rise_cycle;
      want = plain_frame(lock + settle + index);
      if (u_scoreboard.cycle - start > CORRECT_CYCLES) begin
        if (eq_data === want) plain++;
        else if (!reported) begin
          fail($sformatf("%0d cycles after CTRL.correct was cleared, the word of frame %0d is not 4 times the samples",
                         u_scoreboard.cycle - start, lock + settle + index));
          reported = 1;
        end
      end
    end
    progress($sformatf("%0d words of 4 times the samples with CTRL.correct low", plain));
    reg_write(REG_CTRL, ctrl_value);
  endtask

  // Runs

  task automatic run_data(input bit workload);
    int     chosen;
    longint lock;
    longint finish;
    real    start_ns;
    real    rate;
    power_on();
    progress("configure");
    configure();
    enable_then_stream(expected_frames, chosen, lock);
    finish = lock + settle + expected_frames + 128;
    while (!u_scoreboard.running && leading_frame() < finish) @(posedge core_clk);
    start_ns = $realtime;
    u_scoreboard.measure = 1;
    wait_words(lock, expected_frames);
    check_running(0);
    if (workload) wait_leading(finish);
    u_scoreboard.measure = 0;
    if (workload) begin
      if (u_scoreboard.window_cycles == 0) begin
        fail("eq_valid never rose, no throughput window");
      end else begin
        rate = 64.0 * u_scoreboard.window_valid / u_scoreboard.window_cycles;
        progress($sformatf("%0d valid cycles of %0d since eq_valid rose", u_scoreboard.window_valid, u_scoreboard.window_cycles));
        if (u_scoreboard.window_valid == u_scoreboard.window_cycles) $display("FIGURE samples_per_cycle 64");
        else $display("FIGURE samples_per_cycle %0.3f", rate);
        if (rate < 64.0) fail($sformatf("throughput %0.3f samples per cycle, below 64", rate));
        $display("FIGURE sustained_start_ns %0.1f", start_ns);
        $display("FIGURE sustained_end_ns %0.1f", $realtime);
      end
    end
  endtask

  // Enable again with LP 6, which acts as 5, and expect the frames of the LP 5 case
  task automatic check_lp_six();
    int     chosen;
    longint lock;
    progress("LP 6 acting as 5");
    disable_canceller("before LP 6");
    lp_value = 32'h6;
    reg_write(REG_LP, lp_value);
    enable_on_slot(expected_frames, 0, ENABLE_LEAD, chosen, lock);
    wait_words(lock, expected_frames);
    check_running(0);
  endtask

  // Switch to another case while disabled and lock on it with a new enable. The lane streams
  // run on through the switch, which is harmless because the expected words depend only on
  // the frames from one before the lock on.
  task automatic check_next_case(input string name);
    int     chosen;
    longint lock;
    progress({"second enable on case ", name});
    disable_canceller({"before case ", name});
    load_case(name);
    configure();
    enable_on_slot(expected_frames, 0, ENABLE_LEAD, chosen, lock);
    wait_words(lock, expected_frames);
    check_running(0);
  endtask

  // Enable with G + DM_TRIM below 0, so the first valid frames take the estimates of frames
  // before M + SETTLE. Those are 0, which makes each such word 4 times the samples, whatever
  // the case. SETTLE is set above 4095 to reach its high bits.
  task automatic check_unreleased(input logic [31:0] new_trim, input int new_settle);
    int     chosen;
    longint lock;
    longint deadline;
    longint index;
    int     early;
    int     plain;
    progress($sformatf("TRIM %0d and SETTLE %0d", int'($signed(new_trim[4:0])), new_settle));
    disable_canceller("before the negative trim");
    trim_value = new_trim;
    settle = new_settle;
    reg_write(REG_TRIM, trim_value);
    reg_write(REG_SETTLE, settle);
    early = -(group_delay() + trim());
    if (early <= 0) begin
      fail($sformatf("LP 0x%0h and TRIM %0d leave no frame ahead of the estimates", lp_value, trim()));
      return;
    end
    enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
    deadline = lock + settle + 160;
    while (!u_scoreboard.running && leading_frame() < deadline) begin
      @(negedge core_clk);
      #(0.05);
    end
    if (!u_scoreboard.running) begin
      fail($sformatf("eq_valid did not rise by frame %0d", deadline));
      return;
    end
    plain = 0;
    for (int i = 0; i < early; i++) begin
      index = u_scoreboard.cycle - u_scoreboard.rise_cycle;
      if (eq_data === plain_frame(lock + settle + index)) plain++;
      else if (plain == i)
        fail($sformatf("valid word %0d (frame %0d) is not 4 times the samples, though its estimate is of frame %0d, before M + SETTLE",
                       index, lock + settle + index, lock + settle + index + group_delay() + trim()));
      @(negedge core_clk);
      #(0.05);
    end
    progress($sformatf("%0d of the first %0d valid words are 4 times the samples of frames %0d on", plain, early, lock + settle));
    check_running(0);
  endtask

  task automatic run_idle();
    longint finish;
    real    start_ns;
    power_on();
    progress("configure, canceller left disabled");
    configure();
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    repeat (ENABLE_LEAD) @(posedge core_clk);
    stream = 1;
    start_ns = $realtime;
    gates_quiet = 1;
    finish = MARK_PERIOD + settle + expected_frames + 128;
    progress($sformatf("streams started, idle until frame %0d", finish));
    wait_leading(finish / 2);
    expect_state(STATE_OFF, "idle");
    wait_leading(finish);
    gates_quiet = 0;
    reg_expect(REG_STATUS, 32'h0, "STATUS while idle");
    reg_expect(REG_ERRORS, 32'h0, "ERRORS while idle");
    if (u_scoreboard.rises != 0) fail("eq_valid rose while the canceller is disabled");
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // Open the gates with an enable, then disable before lock and idle again
    progress("enable, then disable before lock");
    reg_write(REG_CTRL, ctrl_value);
    repeat (ENABLE_LEAD) @(posedge core_clk);
    disable_canceller("second idle spell");
    repeat (GATE_CLOSE_CYCLES) @(posedge core_clk);
    gates_quiet = 1;
    repeat (IDLE_SPELL_CYCLES) @(posedge core_clk);
    gates_quiet = 0;
    expect_state(STATE_OFF, "second idle spell");
    if (u_scoreboard.rises != 0) fail("eq_valid rose in the enable before lock");
  endtask

  task automatic run_core_reset();
    int          chosen;
    longint      lock;
    longint      marker;
    longint      start;
    logic [31:0] value;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    power_on();
    configure();
    enable_then_stream(32, chosen, lock);
    wait_words(lock, 32);
    check_running(0);

    // Pick the reset so that the restart acquires on a marker whose lock the case covers
    marker = (leading_frame() + ENABLE_LEAD + 2 * CORE_RESET_CYCLES + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD;
    while (candidate_for(marker + MARK_PERIOD, 128) < 0) marker += MARK_PERIOD;
    lock = marker + MARK_PERIOD;
    chosen = candidate_for(lock, 128);
    wait_leading(marker - ENABLE_LEAD - CORE_RESET_CYCLES);
    u_axi.align();
    progress($sformatf("core_rst_n alone for %0d cycles, restart expected to lock on frame %0d", CORE_RESET_CYCLES, lock));
    u_scoreboard.fall_allowed = 1;
    u_scoreboard.arm(chosen, 128);
    start = u_scoreboard.cycle;
    core_rst_n = 0;
    u_axi.idle(CORE_RESET_CYCLES / 2);
    core_rst_n = 1;

    // Access the register file in the first cycle after the release
    fork
      axi_read(REG_CTRL, 0, value, read_resp, read_done);
      axi_write(REG_LOOP, loop_value, 4'hF, 0, write_resp, write_done);
    join
    if (!read_done || read_resp !== 2'b00 || value !== ctrl_value)
      fail($sformatf("read of CTRL right after core_rst_n: done %0b resp %b value 0x%08h, expected 0x%08h", read_done, read_resp, value, ctrl_value));
    if (!write_done || write_resp !== 2'b00)
      fail($sformatf("write of LOOP right after core_rst_n: done %0b resp %b", write_done, write_resp));
    if (u_scoreboard.running) fail("eq_valid high after core_rst_n");
    else if (u_scoreboard.fall_cycle - start > FALL_CYCLES)
      fail($sformatf("eq_valid fell %0d cycles after core_rst_n, allowed %0d", u_scoreboard.fall_cycle - start, FALL_CYCLES));
    else progress($sformatf("eq_valid fell %0d cycles after core_rst_n", u_scoreboard.fall_cycle - start));
    reg_expect(REG_LP, lp_value, "LP after core_rst_n");
    reg_expect(REG_TRIM, trim_value, "TRIM after core_rst_n");
    reg_expect(REG_SETTLE, settle, "SETTLE after core_rst_n");

    // Follow the restart to lock and check the data again
    wait_words(lock, 128);
    check_running(0);
  endtask

  task automatic run_axi_reset();
    int          chosen;
    longint      lock;
    longint      start;
    logic [31:0] value;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    power_on();
    configure();
    enable_then_stream(32, chosen, lock);
    wait_words(lock, 32);
    check_running(0);

    // Reset the register file alone with a write and a read already offered
    progress($sformatf("axi_rst_n alone for %0d cycles with a write and a read offered", AXI_RESET_CYCLES));
    u_axi.align();
    u_scoreboard.fall_allowed = 1;
    start = u_scoreboard.cycle;
    fork
      begin
        axi_rst_n = 0;
        u_axi.idle(AXI_RESET_CYCLES);
        axi_rst_n = 1;
      end
      axi_write(REG_SETTLE, settle, 4'hF, 1, write_resp, write_done);
      axi_read(REG_ID, 1, value, read_resp, read_done);
    join
    if (!write_done || write_resp !== 2'b00) fail($sformatf("write offered through axi_rst_n: done %0b resp %b", write_done, write_resp));
    else if (u_axi.write_taken_after_release < 5)
      fail($sformatf("write offered through axi_rst_n taken on edge %0d after release, before edge 5", u_axi.write_taken_after_release));
    else progress($sformatf("write offered through axi_rst_n taken on edge %0d after release", u_axi.write_taken_after_release));
    if (!read_done || read_resp !== 2'b00 || value !== ID_VALUE)
      fail($sformatf("read of ID offered through axi_rst_n: done %0b resp %b value 0x%08h", read_done, read_resp, value));
    else if (u_axi.read_taken_after_release != 5)
      fail($sformatf("read offered through axi_rst_n taken on edge %0d after release, expected 5", u_axi.read_taken_after_release));
    progress("access after axi_rst_n done");

    // Check that the canceller stopped and the registers hold their reset values
    if (u_scoreboard.running) fail("eq_valid high after axi_rst_n");
    else if (u_scoreboard.fall_cycle - start > AXI_FALL_CYCLES)
      fail($sformatf("eq_valid fell %0d cycles after axi_rst_n, allowed %0d", u_scoreboard.fall_cycle - start, AXI_FALL_CYCLES));
    else progress($sformatf("eq_valid fell %0d cycles after axi_rst_n", u_scoreboard.fall_cycle - start));
    wait_state(STATE_OFF, 400, "after axi_rst_n");
    check_reset_values(0, 32'h1F);
    reg_expect(REG_SETTLE, settle, "SETTLE written right after axi_rst_n");

    // Enable again and check the data
    progress("re-enable");
    configure();
    enable_on_slot(128, 0, ENABLE_LEAD, chosen, lock);
    wait_words(lock, 128);
    check_running(0);
  endtask

  // Registers after reset, SETTLE excepted where a write followed
  task automatic check_reset_values(input bit with_settle, input logic [31:0] status_mask);
    logic [11:0] address [11] = '{REG_ID, REG_CTRL, REG_LP, REG_LOOP, REG_TRIM, REG_SETTLE, REG_STATUS,
                                  REG_ERRORS, REG_DESKEW0, REG_DESKEW1, REG_RETRIES};
    logic [31:0] value [11] = '{ID_VALUE, 32'h2, 32'h3, 32'hA04, 32'h0, 32'h200, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 11; i++) begin
      if (address[i] != REG_SETTLE || with_settle)
        reg_field(address[i], address[i] == REG_STATUS ? status_mask : 32'hFFFF_FFFF, value[i], "reset value");
    end
  endtask

  // Put the reset of a running canceller where the restart after core_rst_n still has
  // a clean marker ahead, and return the lock that the restart must reach
  function automatic longint restart_lock(input longint release_frame);
    return (release_frame + 48 + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD + MARK_PERIOD;
  endfunction

  // After a reset: idle outputs, then a fresh enable that locks
  task automatic after_reset(input int kind, input string where);
    int     chosen;
    longint lock;
    longint released;
    released = leading_frame();
    u_axi.idle(6);
    if (u_scoreboard.running) fail($sformatf("eq_valid high after %s %s", reset_name(kind), where));
    if (kind == CORE_ONLY) begin
      reg_field(REG_CTRL, 32'h1, ctrl_value, "CTRL.enable kept through core_rst_n");
      lock = restart_lock(released);
      progress($sformatf("restart after core_rst_n, lock expected on frame %0d", lock));
      expect_locked(lock, "restart");
    end else begin
      wait_state(STATE_OFF, 400, $sformatf("after %s %s", reset_name(kind), where));
      check_reset_values(1, 32'h1F);
      configure();
      enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
      expect_locked(lock, "fresh enable");
    end
  endtask

  // Reset in one cycle of a LOOP write, which the core domain takes without a synchronizer
  task automatic reset_in_write(input int kind, input int offset);
    logic [1:0] resp;
    bit         done;
    string      where;
    where = $sformatf("%0d core cycles into a LOOP write", offset);
    progress($sformatf("%s %s", reset_name(kind), where));
    u_scoreboard.fall_allowed = u_scoreboard.running;
    u_scoreboard.arm(-1, 0);
    u_axi.align();
    fork
      axi_write(REG_LOOP, loop_value, 4'hF, 0, resp, done);
      begin
        repeat (offset) @(posedge core_clk);
        #(0.1);
        reset_pulse(kind);
      end
    join
    if (kind == CORE_ONLY && (!done || resp !== 2'b00)) fail($sformatf("LOOP write through core_rst_n: done %0b resp %b", done, resp));
    after_reset(kind, where);
  endtask

  // Reset while the sequencer is in a given state, checked on STATUS just before
  task automatic reset_in_state(input int kind, input int state);
    string where;
    where = {"in ", state_name(state)};
    expect_state(state, {"before the reset ", where});
    progress($sformatf("%s %s", reset_name(kind), where));
    u_scoreboard.fall_allowed = u_scoreboard.running;
    u_scoreboard.arm(-1, 0);
    reset_pulse(kind);
    after_reset(kind, where);
  endtask

  task automatic run_reset_min();
    int     chosen;
    longint lock;
    longint marker;
    power_on();
    configure();
    stream = 1;
    repeat (4) @(posedge core_clk);
    enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
    expect_locked(lock, "first enable");

    // Resets in each cycle of a write that crosses into the core domain
    reset_in_write(BOTH, 0);
    reset_in_write(AXI_ONLY, 1);
    reset_in_write(CORE_ONLY, 2);
    reset_in_write(BOTH, 3);

    // Resets in the states of the enable sequence
    disable_canceller("before CLEAR");
    enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
    reset_in_state(AXI_ONLY, STATE_CLEAR);

    disable_canceller("before START");
    enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
    repeat (20) @(posedge core_clk);
    reset_in_state(BOTH, STATE_START);

    // Reset early in ACQUIRE, so that the restart still acquires on the same marker
    disable_canceller("before ACQUIRE");
    enable_on_slot(0, 0, 2 * ENABLE_LEAD, chosen, lock);
    marker = lock - MARK_PERIOD;
    wait_leading(marker - 2 * ENABLE_LEAD + 44);
    reset_in_state(CORE_ONLY, STATE_ACQUIRE);

    disable_canceller("before CHECK");
    enable_on_slot(0, 0, ENABLE_LEAD, chosen, lock);
    wait_leading(lock - MARK_PERIOD + 48);
    reset_in_state(AXI_ONLY, STATE_CHECK);

    reset_in_state(BOTH, STATE_SETTLE);

    wait_leading(leading_frame() + settle + 48);
    reset_in_state(CORE_ONLY, STATE_RUN);
  endtask

  // Move one lane's words later (positive) or earlier (negative) by whole rx_clk periods
  task automatic move_lane(input int k, input int periods);
    if (periods > 0) begin
      lane_stretch_ps[k] = periods * RX_PERIOD_PS;
      lane_stretch_request[k]++;
      while (lane_stretch_done[k] != lane_stretch_request[k]) @(posedge core_clk);
      repeat (periods) @(posedge core_clk);
    end else if (periods < 0) begin
      lane_advance_ps[k] = -periods * RX_PERIOD_PS;
      lane_advance_request[k]++;
      while (lane_advance_done[k] != lane_advance_request[k]) @(posedge core_clk);
    end
  endtask

  // Deskew offset of one lane as DESKEW0 and DESKEW1 show it
  task automatic read_offset(input int k, output int offset);
    logic [31:0] value;
    reg_read(k < 4 ? REG_DESKEW0 : REG_DESKEW1, value);
    offset = int'(value[8 * (k % 4) +: 5]);
  endtask

  // Run one lane ahead and then behind the core side, each time only as far as one flag
  // needs, and expect exactly that lane's overflow and then its underflow bit.
  // The reader trails the synchronized write pointer by EB_BASE plus the lane's offset. 24
  // words more put the write side's count above 28 and keep the read side's above 0, and
  // 5 words fewer bring the read side's count through 0 while the write side's stays small.
  task automatic check_lane_flags(input int k);
    int offset;
    int ahead;
    int behind;
    read_offset(k, offset);
    ahead = 24;
    behind = 5 + offset;
    progress($sformatf("lane %0d run %0d words ahead, then %0d behind", k, ahead, behind));

    move_lane(k, -ahead);
    repeat (16) @(posedge core_clk);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h1 << k, $sformatf("ERRORS with lane %0d ahead", k));
    move_lane(k, ahead);
    repeat (16) @(posedge core_clk);
    reg_write(REG_ERRORS, 32'h0001_FFFF);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0, $sformatf("ERRORS cleared with lane %0d back in step", k));

    move_lane(k, behind);
    repeat (16) @(posedge core_clk);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h100 << k, $sformatf("ERRORS with lane %0d behind", k));
    move_lane(k, -behind);
    repeat (16) @(posedge core_clk);
    reg_write(REG_ERRORS, 32'h0001_FFFF);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0, $sformatf("ERRORS cleared with lane %0d back in step", k));
  endtask

  // Hide every lane's marker for one round while running: align_error must be set within
  // 300 cycles of the missing marker, and the next good round must leave it clear
  task automatic check_missing_markers();
    longint round;
    round = (leading_frame() + 24 + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD;
    progress($sformatf("markers of frame %0d hidden in every lane", round));
    reg_write(REG_ERRORS, 32'h0001_FFFF);
    reg_expect(REG_ERRORS, 32'h0, "ERRORS before the missing markers");
    for (int k = 0; k < LANES; k++) begin
      lane_hide_from[k] = round;
      lane_hide_to[k] = round + 1;
    end
    wait_leading(round + 300 + 40);
    reg_expect(REG_ERRORS, 32'h0001_0000, "ERRORS 300 cycles after the missing markers");
    reg_write(REG_ERRORS, 32'h0001_0000);
    wait_leading(round + 2 * MARK_PERIOD + 48);
    reg_expect(REG_ERRORS, 32'h0, "ERRORS after the next round of markers");
    if (!u_scoreboard.running) fail("eq_valid fell after the missing markers");
    for (int k = 0; k < LANES; k++) begin
      lane_hide_from[k] = -1;
      lane_hide_to[k] = -1;
    end
  endtask

  task automatic run_regs();
    int          chosen;
    longint      lock;
    logic [31:0] value;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    logic [11:0] unmapped [4] = '{12'h02C, 12'h040, 12'h800, 12'hFFC};
    longint      round;
    power_on();

    progress("reset values");
    check_reset_values(1, 32'hFFFF_FFFF);

    progress("read-write fields");
    rw_field(REG_LP, 32'h7, 32'h3);
    rw_field(REG_LOOP, 32'h1F1F, 32'hA04);
    rw_field(REG_TRIM, 32'h1F, 32'h0);
    rw_field(REG_SETTLE, 32'hFFFF, 32'h200);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, "CTRL after a write of all ones but enable");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write of 0");
    reg_write(REG_CTRL, 32'h2);

    progress("write strobes");
    reg_write(REG_SETTLE, 32'h0);
    reg_write(REG_SETTLE, 32'hFFFF_FFFF, 4'b0010);
    reg_expect(REG_SETTLE, 32'hFF00, "SETTLE after a write of byte 1");
    reg_write(REG_SETTLE, 32'h1234_5678, 4'b0001);
    reg_expect(REG_SETTLE, 32'hFF78, "SETTLE after a write of byte 0");
    reg_write(REG_LOOP, 32'hFFFF_FFFF, 4'b1100);
    reg_expect(REG_LOOP, 32'hA04, "LOOP after a write of bytes 2 and 3");
    reg_write(REG_LOOP, 32'h0000_1500, 4'b0010);
    reg_expect(REG_LOOP, 32'h1504, "LOOP after a write of byte 1");

    progress("address bits [1:0]");
    reg_write(REG_SETTLE | 12'h3, 32'h321);
    reg_expect(REG_SETTLE, 32'h321, "SETTLE written at offset 0x017");
    reg_expect(REG_SETTLE | 12'h2, 32'h321, "SETTLE read at offset 0x016");

    progress("unmapped addresses");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], value);
    end
    reg_expect(REG_CTRL, 32'h2, "CTRL after unmapped writes");
    reg_expect(REG_LP, 32'h3, "LP after unmapped writes");
    reg_expect(REG_LOOP, 32'h1504, "LOOP after unmapped writes");
    reg_expect(REG_TRIM, 32'h0, "TRIM after unmapped writes");
    reg_expect(REG_SETTLE, 32'h321, "SETTLE after unmapped writes");

    progress("read-only registers");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_DESKEW0, 32'hFFFF_FFFF);
    reg_write(REG_DESKEW1, 32'hFFFF_FFFF);
    reg_write(REG_RETRIES, 32'hFFFF_FFFF);
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_DESKEW0, 32'h0, "DESKEW0 after a write");
    reg_expect(REG_DESKEW1, 32'h0, "DESKEW1 after a write");
    reg_expect(REG_RETRIES, 32'h0, "RETRIES after a write");
    reg_expect(REG_ERRORS, 32'h0, "ERRORS after a write of ones");

    // Offer the read as many cycles after the write as the last write waited, so both are taken on one edge
    progress("read and write of SETTLE on one edge");
    reg_write(REG_SETTLE, 32'h1111);
    fork
      axi_write(REG_SETTLE, 32'h2222, 4'hF, 0, write_resp, write_done);
      begin
        u_axi.idle(u_axi.last_write_wait);
        axi_read(REG_SETTLE, 0, value, read_resp, read_done);
      end
    join
    if (u_axi.write_taken_edge != u_axi.read_taken_edge)
      fail($sformatf("write taken on edge %0d and read on edge %0d, not on one edge", u_axi.write_taken_edge, u_axi.read_taken_edge));
    else if (!read_done || value !== 32'h1111)
      fail($sformatf("read on the edge of a write returns 0x%08h, expected the old value 0x00001111", value));
    reg_expect(REG_SETTLE, 32'h2222, "SETTLE after the write");

    // Keep bready and rready low for a while: each response must wait for its ready, unchanged
    progress("responses held back by bready and rready");
    u_axi.response_hold = 3;
    reg_write(REG_SETTLE, 32'h3333);
    reg_expect(REG_SETTLE, 32'h3333, "SETTLE read with rready held low");
    reg_write(REG_LOOP, 32'h0000_1F1F);
    reg_expect(REG_LOOP, 32'h0000_1F1F, "LOOP read with rready held low");
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_read(12'h040, value);
    reg_expect(REG_ID, ID_VALUE, "ID read with rready held low");
    u_axi.response_hold = 0;
    reg_write(REG_LOOP, 32'h0000_1504);

    // Write enable and then disable inside CLEAR, which ends in OFF
    progress("CTRL.enable written during CLEAR");
    configure();
    stream = 1;
    repeat (16) @(posedge core_clk);
    reg_write(REG_CTRL, ctrl_value);
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    expect_state(STATE_CLEAR, "enable low written during CLEAR");
    u_axi.idle(8);
    expect_state(STATE_OFF, "CLEAR ended with enable low");

    // Write enable, disable and enable again inside CLEAR, which restarts after it, with LP 7
    // acting as 5 and TRIM at -1
    reg_write(REG_LP, 32'h7);
    reg_write(REG_TRIM, 32'h1F);
    reg_write(REG_CTRL, ctrl_value);
    reg_write(REG_CTRL, ctrl_value & ~32'h1);
    reg_write(REG_CTRL, ctrl_value);
    u_axi.idle(12);
    reg_read(REG_STATUS, value);
    if (value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE) && value[2:0] !== 3'(STATE_CHECK))
      fail($sformatf("enable written again during CLEAR: STATUS 0x%08h shows %s, expected a restart", value, state_name(value[2:0])));
    if (value[14:8] !== 7'(L_EST + 62 - L_DATA - 1))
      fail($sformatf("DM_DELAY with LP 7 and TRIM -1 is %0d, expected %0d", value[14:8], L_EST + 62 - L_DATA - 1));
    disable_canceller("after the restart");
    configure();

    // Write other settings once the sequencer is in CLEAR: the lock must still use those of the enable
    progress("enable and lock, with LP, TRIM and SETTLE written during CLEAR");
    enable_on_slot(16, 0, ENABLE_LEAD, chosen, lock);
    expect_state(STATE_CLEAR, "right after the enable");
    reg_write(REG_TRIM, 32'h7);
    reg_write(REG_LP, 32'h0);
    reg_write(REG_SETTLE, settle + 40);
    wait_words(lock, 16);
    check_running(0);
    configure();

    // Write LP and TRIM while running, which must wait for the next enable
    reg_write(REG_LP, 32'h0);
    reg_write(REG_TRIM, 32'h5);
    reg_field(REG_STATUS, 32'h7F00, 32'(dm_delay()) << 8, "DM_DELAY after LP and TRIM written while running");
    configure();

    progress("CTRL.correct low while running");
    check_correct_off(lock, 32);

    check_missing_markers();

    progress("buffer flags of every lane");
    for (int k = 0; k < LANES; k++) check_lane_flags(k);
    reg_write(REG_ERRORS, 32'h0001_FFFF);

    // Stall lane 3, whose read pointer then passes the write pointer; its late marker
    // raises align_error at the next marker round
    progress("lane 3 stalled for 12 cycles");
    lane_stretch_ps[3] = 12 * RX_PERIOD_PS;
    lane_stretch_request[3]++;
    while (lane_stretch_done[3] != lane_stretch_request[3]) @(posedge core_clk);
    round = (leading_frame() / MARK_PERIOD + 1) * MARK_PERIOD;
    repeat (12 + 24) @(posedge core_clk);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0808, "ERRORS after the stall of lane 3");
    reg_write(REG_ERRORS, 32'h0000_0800);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0008, "ERRORS after clearing the underflow");
    reg_write(REG_ERRORS, 32'h0000_0008);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0008, "ERRORS after clearing an overflow that recurs");
    reg_write(REG_ERRORS, 32'h0);
    reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0008, "ERRORS after a write of 0");
    wait_leading(round + 48);
    reg_expect(REG_ERRORS, 32'h0001_0008, "ERRORS after the marker round");
    reg_write(REG_ERRORS, 32'h0001_0000);
    reg_expect(REG_ERRORS, 32'h0000_0008, "ERRORS after clearing align_error");
    if (!u_scoreboard.running) fail("eq_valid fell after the buffer errors");

    progress("disable while running");
    disable_canceller("disable while running");
    reg_write(REG_ERRORS, 32'h0001_FFFF);
    reg_expect(REG_ERRORS, 32'h0, "ERRORS cleared while disabled");
    repeat (1000) @(posedge core_clk);

    progress("enable again after 1000 cycles");
    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
    wait_words(lock, 32);
    check_running(0);
  endtask

  // Write ones, zeros and a pattern, then the reset value
  task automatic rw_field(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, "all ones written");
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0, "zero written");
    reg_write(addr, 32'hA5A5_A5A5);
    reg_expect(addr, 32'hA5A5_A5A5 & mask, "pattern written");
    reg_write(addr, reset_value);
  endtask

  task automatic deskew_point(input int skew_ps [LANES], input int phase_ps, input int words);
    int     chosen;
    longint lock;
    progress($sformatf("deskew at phase %0d ps", phase_ps));
    set_skew(skew_ps, phase_ps);
    enable_on_slot(words, 0, ENABLE_LEAD, chosen, lock);
    wait_words(lock, words);
    check_running(0);
    disable_canceller("after the deskew point");
  endtask

  task automatic run_deskew();
    int     chosen;
    longint lock;
    int     skew [LANES];
    int     period;
    period = RX_PERIOD_PS;
    power_on();
    configure();
    stream = 1;
    repeat (4) @(posedge core_clk);

    // Spread the lanes' frames over exactly 16 rx_clk cycles, lanes 0 and 1 at the ends, then lanes 7 and 0
    skew = '{0, 16 * period, 5 * period + 300, 11 * period + 150, 2 * period + 700, 9 * period + 50, 14 * period + 500, 7 * period + 820};
    deskew_point(skew, 0, 32);
    deskew_point(skew, 300, 32);
    skew = '{16 * period, 5 * period + 300, 11 * period + 150, 2 * period + 700, 9 * period + 50, 14 * period + 500, 7 * period + 820, 0};
    deskew_point(skew, 600, 32);

    // Hide lane 6's marker in the first round, which must be discarded, so the lock comes a round later
    progress("lane 6 marker missing in the first acquire round");
    enable_on_slot(32, 1, ENABLE_LEAD, chosen, lock);
    lane_hide_from[6] = lock - 2 * MARK_PERIOD;
    lane_hide_to[6] = lock - 2 * MARK_PERIOD + 1;
    wait_leading(lock - MARK_PERIOD + 48);
    expect_state(STATE_CHECK, "after the round without lane 6");
    wait_words(lock, 32);
    check_running(0);
    lane_hide_from[6] = -1;
    lane_hide_to[6] = -1;
    disable_canceller("after the discarded round");

    // Move lane 3 by two frames between acquire and check, so the check fails once. Write other
    // settings before the check: the retry must keep those of the enable.
    progress("deskew at phase 150 ps, check failing once");
    set_skew(skew, 150);
    enable_on_slot(32, 2, ENABLE_LEAD, chosen, lock);
    wait_leading(lock - 3 * MARK_PERIOD + 48);
    expect_state(STATE_CHECK, "after acquire");
    reg_write(REG_LP, 32'h0);
    reg_write(REG_TRIM, 32'h7);
    reg_write(REG_SETTLE, settle + 40);
    lane_delay[3] += 2;
    wait_words(lock, 32);
    check_running(1);

    progress("RETRIES after a new enable");
    disable_canceller("after the failed check");
    configure();
    reg_write(REG_CTRL, ctrl_value);
    reg_expect(REG_RETRIES, 32'h0, "RETRIES after a new enable");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    core_period_ps = int'(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "tone", "lp0", "lp5", "trim", "nocorrect": case_name = test_name;
        default: case_name = "workload";
      endcase
    end
    watchdog_ns = 40000.0;
    progress($sformatf("run %s on case %s, core_clk period %0d ps", test_name, case_name, core_period_ps));
    load_case(case_name);
    case (test_name)
      "workload":                                run_data(1);
      "tone", "trim", "nocorrect":               run_data(0);
      "lp0": begin
        run_data(0);
        check_unreleased(32'h10, 4099);
        check_next_case("lp1");
      end
      "lp5": begin
        run_data(0);
        check_lp_six();
        check_next_case("lp4");
      end
      "idle":                                    run_idle();
      "core_reset":                              run_core_reset();
      "axi_reset":                               run_axi_reset();
      "reset_min":                               run_reset_min();
      "regs":                                    run_regs();
      "deskew":                                  run_deskew();
      default:                                   fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
