// Lane partition testbench

`timescale 1ns/1ps

module pjc_lane_tb;

  localparam int NB = pjc_pkg::NB;
  localparam int NBW = pjc_pkg::NBW;

  localparam int EB_BASE = 4;
  localparam int CLEAR_CYCLES = 16;
  localparam int START_CYCLES = 16;
  localparam int RESET_CYCLES = 16;

  localparam int MAX_LINES = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int LOAD_SETTLE = 6;
  localparam int LAG_MIN = EB_BASE + 1;
  localparam int LAG_MAX = EB_BASE + 12;
  localparam int RESET_REACH = 4;
  localparam int CLEAR_REACH = 3;
  localparam int RELEASE_EDGE = 5;
  localparam real WATCHDOG_NS = 40000.0;
  localparam real ADC_HOLD_NS = 0.150;
  localparam real ADC_SETTLE_NS = 0.420;
  localparam real DUTY_MIN_PCT = 45.0;
  localparam real DUTY_MAX_PCT = 55.0;

  // Derivative coefficients by TAPS = 5, 7, 9, 11, 13
  localparam int TAP_TABLE [0:4][1:6] = '{
    '{683, -85, 0, 0, 0, 0},
    '{768, -154, 17, 0, 0, 0},
    '{819, -205, 39, -4, 0, 0},
    '{853, -244, 61, -10, 1, 0},
    '{878, -274, 81, -18, 3, 0}
  };

  // Mixer coefficients for K_TONE = 28
  localparam int COEF_I [0:7] = '{256, -237, 181, -98, 0, 98, -181, 237};
  localparam int COEF_Q [0:7] = '{0, -98, 181, -237, 256, -237, 181, -98};

  // Ports
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic adc_mark = 1'b0;
  wire [79:0] eq_data;
  wire eq_valid;
  wire [63:0] dm_wdata;
  logic [63:0] dm_rdata = '0;
  logic dm_valid = 1'b0;
  wire [NBW-1:0] nb_west_out;
  wire [NBW-1:0] nb_east_out;
  logic [NBW-1:0] nb_west_in = '0;
  logic [NBW-1:0] nb_east_in = '0;
  wire [19:0] ps_i;
  wire [19:0] ps_q;
  wire mark_seen;
  wire [1:0] eb_status;
  logic [11:0] est = '0;
  logic cfg_enable = 1'b0;
  logic cfg_clear = 1'b0;
  logic cfg_correct = 1'b1;
  logic [4:0] cfg_deskew = '0;
  logic cfg_deskew_load = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  pjc_lane dut (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .adc_data        (adc_data),
    .adc_mark        (adc_mark),
    .eq_data         (eq_data),
    .eq_valid        (eq_valid),
    .dm_wdata        (dm_wdata),
    .dm_rdata        (dm_rdata),
    .dm_valid        (dm_valid),
    .nb_west_out     (nb_west_out),
    .nb_east_out     (nb_east_out),
    .nb_west_in      (nb_west_in),
    .nb_east_in      (nb_east_in),
    .ps_i            (ps_i),
    .ps_q            (ps_q),
    .mark_seen       (mark_seen),
    .eb_status       (eb_status),
    .est             (est),
    .cfg_enable      (cfg_enable),
    .cfg_clear       (cfg_clear),
    .cfg_correct     (cfg_correct),
    .cfg_deskew      (cfg_deskew),
    .cfg_deskew_load (cfg_deskew_load),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name = "";
  real period_ns = 0.8889;
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run(string summary);
    if (finished)
      return;
    finished = 1'b1;
    $display("[%s] %s, %0d errors", test_name, summary, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Core clock, scheduled on an absolute grid so the mean period is exact
  task automatic drive_core_clock();
    longint edge_index = 0;
    real now_ps = 0.0;
    real next_ps;
    forever begin
      edge_index++;
      next_ps = $floor(real'(edge_index) * period_ns * 500.0 + 0.5);
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      core_clk = ~core_clk;
    end
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ADC source on rx_clk
  typedef enum int {WORDS_TAGGED, WORDS_RANDOM} word_mode_t;
  word_mode_t word_mode = WORDS_TAGGED;
  int mark_period = 256;
  int mark_phase = 0;
  real rx_offset_ns = 0.37;
  real rx_duty_pct = 50.0;
  real rx_phase_ns = 0.0;
  real rx_phase_target_ns = 0.0;
  real rx_slew_ns = 0.0;
  real rx_jitter_ns = 0.0;
  real wander_targets [3] = '{2.0, -2.0, 0.0};
  int unsigned rx_words = 0;
  real capture_time [65536];

  function automatic logic [31:0] scramble(logic [31:0] index);
    return (index * 32'h9E3779B1) ^ 32'hC3A55A3C;
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    int pick = $urandom_range(15);
    case (pick)
      0: word = {8{8'h80}};
      1: word = {8{8'h7F}};
      2: word = {4{16'h7F80}};
      3: word = {4{16'h807F}};
      default: word = {$urandom, $urandom};
    endcase
    return word;
  endfunction

  function automatic bit mark_of(int unsigned index);
    return mark_period > 0 && (index % mark_period) == mark_phase;
  endfunction

  function automatic void launch_word();
    if (word_mode == WORDS_TAGGED)
      adc_data = {scramble(rx_words), rx_words};
    else
      adc_data = random_word();
    adc_mark = mark_of(rx_words);
    rx_words++;
  endfunction

  // Each rising edge follows the nominal grid plus the current phase and a
  // fresh jitter draw, and the falling edge follows it by the high time. The
  // ADC word is held only inside the input budget. It turns to noise
  // ADC_HOLD_NS after the rising edge and the next word settles ADC_SETTLE_NS
  // after it. At 45% duty the falling edge lands in the noise, so a tree
  // clocked on the wrong edge takes no whole word.
  task automatic drive_rx_clock();
    real nominal_ns = rx_offset_ns;
    real high_ns = period_ns * rx_duty_pct / 100.0;
    real rise_ns;
    real jitter_ns;
    if (rx_duty_pct < DUTY_MIN_PCT || rx_duty_pct > DUTY_MAX_PCT) begin
      fail($sformatf("rx_clk high for %0.1f%% of the period, outside %0.0f to %0.0f%%", rx_duty_pct, DUTY_MIN_PCT,
                     DUTY_MAX_PCT));
      finish_run("duty cycle outside the specification");
    end
    if (high_ns <= ADC_HOLD_NS || period_ns <= ADC_SETTLE_NS) begin
      fail($sformatf("rx_clk high for %0.3f ns of %0.3f ns does not fit the ADC input budget", high_ns, period_ns));
      finish_run("period too short for the ADC window");
    end
    forever begin
      if (rx_phase_ns < rx_phase_target_ns)
        rx_phase_ns = (rx_phase_ns + rx_slew_ns > rx_phase_target_ns) ? rx_phase_target_ns : rx_phase_ns + rx_slew_ns;
      else if (rx_phase_ns > rx_phase_target_ns)
        rx_phase_ns = (rx_phase_ns - rx_slew_ns < rx_phase_target_ns) ? rx_phase_target_ns : rx_phase_ns - rx_slew_ns;
      jitter_ns = rx_jitter_ns * (real'($urandom_range(2000)) / 1000.0 - 1.0);
      rise_ns = nominal_ns + rx_phase_ns + jitter_ns;
      if (rise_ns <= $realtime)
        fail("rx_clk schedule went backwards");
      else
        #(rise_ns - $realtime);
      rx_clk = 1'b1;
      if (rx_words > 0)
        capture_time[(rx_words - 1) % 65536] = $realtime;
      #(ADC_HOLD_NS);
      adc_data = {$urandom, $urandom};
      adc_mark = 1'($urandom);

      // Take the falling edge and the next word in time order
      if (high_ns < ADC_SETTLE_NS) begin
        #(high_ns - ADC_HOLD_NS);
        rx_clk = 1'b0;
        #(ADC_SETTLE_NS - high_ns);
        launch_word();
      end else begin
        #(ADC_SETTLE_NS - ADC_HOLD_NS);
        launch_word();
        #(high_ns - ADC_SETTLE_NS);
        rx_clk = 1'b0;
      end
      nominal_ns += period_ns;
    end
  endtask

  // Reference functions
  function automatic int sample_at(logic [63:0] own, logic [NBW-1:0] west, logic [NBW-1:0] east, int position);
    if (position < 0)
      return int'($signed(west[8*(position+NB) +: 8]));
    if (position > 7)
      return int'($signed(east[8*(position-8) +: 8]));
    return int'($signed(own[8*position +: 8]));
  endfunction

  function automatic int saturate(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic [79:0] filter_word(logic [63:0] own, logic [NBW-1:0] west, logic [NBW-1:0] east,
                                              logic [11:0] estimate, bit correct);
    logic [79:0] word;
    int row = (pjc_pkg::TAPS - 5) / 2;
    for (int p = 0; p < 8; p++) begin
      int acc = 0;
      int derivative;
      int product;
      int result;
      for (int m = 1; m <= NB; m++)
        acc += TAP_TABLE[row][m] * (sample_at(own, west, east, p + m) - sample_at(own, west, east, p - m));
      derivative = saturate((acc + 128) >>> 8, 12);
      product = correct ? derivative * int'($signed(estimate)) : 0;
      result = saturate((sample_at(own, west, east, p) * 8192 - product + 1024) >>> 11, 10);
      word[10*p +: 10] = result[9:0];
    end
    return word;
  endfunction

  function automatic int mix(logic [63:0] word, bit quadrature);
    int sum = 0;
    for (int p = 0; p < 8; p++)
      sum += int'($signed(word[8*p +: 8])) * (quadrature ? COEF_Q[p] : COEF_I[p]);
    return sum;
  endfunction

  function automatic string sample_diff(logic [79:0] expected, logic [79:0] seen);
    string text = "";
    for (int p = 0; p < 8; p++)
      if (expected[10*p +: 10] !== seen[10*p +: 10])
        text = {text, $sformatf(" p%0d exp %0d saw %0d", p, $signed(expected[10*p +: 10]), $signed(seen[10*p +: 10]))};
    return text;
  endfunction

  // Core-side stimulus schedule, keyed by core cycle
  logic [63:0] sched_own [int];
  logic [NBW-1:0] sched_west [int];
  logic [NBW-1:0] sched_east [int];
  logic [11:0] sched_est [int];
  bit sched_correct [int];
  logic [79:0] expect_eq [int];
  logic [NBW-1:0] expect_west_out [int];
  logic [NBW-1:0] expect_east_out [int];
  bit idle_random = 1'b1;

  // A word read in cycle c (D+2) has its neighbors in c+1, its estimate
  // and correct bit in c+3 and its result on eq_data in c+8 (D+10).
  function automatic void schedule_line(int start, logic [63:0] own, logic [NBW-1:0] west, logic [NBW-1:0] east,
                                        logic [11:0] estimate, bit correct, logic [79:0] expected);
    sched_own[start] = own;
    sched_west[start+1] = west;
    sched_east[start+1] = east;
    sched_est[start+3] = estimate;
    sched_correct[start+3] = correct;
    expect_west_out[start+1] = own[NBW-1:0];
    expect_east_out[start+1] = own[63:64-NBW];
    expect_eq[start+8] = expected;
  endfunction

  function automatic void schedule_random_line(int start);
    logic [63:0] own = random_word();
    logic [NBW-1:0] west;
    logic [NBW-1:0] east;
    logic [11:0] estimate = $urandom_range(1) ? 12'($urandom) : 12'(int'($urandom_range(200)) - 100);
    logic [63:0] spare_west = random_word();
    logic [63:0] spare_east = random_word();
    west = spare_west[NBW-1:0];
    east = spare_east[NBW-1:0];
    schedule_line(start, own, west, east, estimate, 1'b1, filter_word(own, west, east, estimate, 1'b1));
  endfunction

  function automatic void drop_schedule();
    sched_own.delete();
    sched_west.delete();
    sched_east.delete();
    sched_est.delete();
    sched_correct.delete();
    expect_eq.delete();
    expect_west_out.delete();
    expect_east_out.delete();
  endfunction

  // Words already in the pipeline when it stops are no longer due
  function automatic void drop_expectations_from(int eq_first, int neighbor_first);
    int keys [$];
    foreach (expect_eq[key])
      if (key >= eq_first)
        keys.push_back(key);
    foreach (keys[index])
      expect_eq.delete(keys[index]);
    keys.delete();
    foreach (expect_west_out[key])
      if (key >= neighbor_first)
        keys.push_back(key);
    foreach (keys[index]) begin
      expect_west_out.delete(keys[index]);
      expect_east_out.delete(keys[index]);
    end
  endfunction

  function automatic void drive_inputs();
    logic [63:0] spare;
    if (sched_own.exists(cycle)) begin
      dm_rdata = sched_own[cycle];
      dm_valid = 1'b1;
      sched_own.delete(cycle);
    end else begin
      dm_valid = 1'b0;
      if (idle_random)
        dm_rdata = {$urandom, $urandom};
    end
    if (sched_west.exists(cycle)) begin
      nb_west_in = sched_west[cycle];
      nb_east_in = sched_east[cycle];
      sched_west.delete(cycle);
      sched_east.delete(cycle);
    end else if (idle_random) begin
      spare = {$urandom, $urandom};
      nb_west_in = spare[NBW-1:0];
      spare = {$urandom, $urandom};
      nb_east_in = spare[NBW-1:0];
    end
    if (sched_est.exists(cycle)) begin
      est = sched_est[cycle];
      cfg_correct = sched_correct[cycle];
      sched_est.delete(cycle);
      sched_correct.delete(cycle);
    end else if (idle_random) begin
      est = 12'($urandom);
    end
    if (idle_random && !cfg_deskew_load)
      cfg_deskew = 5'($urandom);
  endfunction

  // Output checks
  bit monitor_on = 1'b0;
  int eq_dont_care_until = 0;
  bit eq_first_open = 1'b0;
  int eq_first_cycle = -1;
  bit marks_forbidden = 1'b0;
  int marks_forbidden_from = 0;
  int eq_checked = 0;
  int nb_checked = 0;

  typedef enum int {EB_ZERO, EB_ANY, EB_OVERFLOW} eb_mode_t;
  eb_mode_t eb_mode = EB_ZERO;

  bit seq_on = 1'b0;
  bit seq_first = 1'b0;
  int unsigned seq_prev = 0;
  int seq_count = 0;
  int marks_seen = 0;
  int stepback_size = -1;
  int stepback_cycle = 0;
  int stepback_latency = -1;

  bit ps_on = 1'b0;
  logic [63:0] word_history [int];
  int ps_checked = 0;

  bit idle_on = 1'b0;
  bit gates_quiet = 1'b0;
  bit idle_first = 1'b0;
  logic [63:0] idle_wdata;
  logic [39:0] idle_ps;
  logic [2*NBW-1:0] idle_nb;
  logic idle_mark;
  int idle_checked = 0;

  function automatic void check_eq();
    if (!eq_valid && eq_data !== '0)
      fail($sformatf("eq_data %h while eq_valid is 0", eq_data));
    if (cycle < eq_dont_care_until) begin
      if (expect_eq.exists(cycle))
        expect_eq.delete(cycle);
      return;
    end
    if (eq_first_open && eq_valid === 1'b1) begin
      eq_first_open = 1'b0;
      eq_first_cycle = cycle;
    end
    // Words offered before the lane takes its first one are not due
    if (eq_first_open) begin
      if (expect_eq.exists(cycle))
        expect_eq.delete(cycle);
      return;
    end
    if (expect_eq.exists(cycle)) begin
      if (eq_valid !== 1'b1)
        fail($sformatf("eq_valid low, expected word %h", expect_eq[cycle]));
      else if (eq_data !== expect_eq[cycle])
        fail($sformatf("eq_data %h, expected %h:%s", eq_data, expect_eq[cycle], sample_diff(expect_eq[cycle], eq_data)));
      else
        eq_checked++;
      expect_eq.delete(cycle);
    end else if (eq_valid !== 1'b0) begin
      fail("eq_valid high with no word due");
    end
  endfunction

  function automatic void check_neighbors();
    if (eq_first_open && expect_west_out.exists(cycle)) begin
      expect_west_out.delete(cycle);
      expect_east_out.delete(cycle);
      return;
    end
    if (expect_west_out.exists(cycle)) begin
      if (nb_west_out !== expect_west_out[cycle])
        fail($sformatf("nb_west_out %h, expected %h", nb_west_out, expect_west_out[cycle]));
      else if (nb_east_out !== expect_east_out[cycle])
        fail($sformatf("nb_east_out %h, expected %h", nb_east_out, expect_east_out[cycle]));
      else
        nb_checked++;
      expect_west_out.delete(cycle);
      expect_east_out.delete(cycle);
    end
  endfunction

  function automatic void check_marks();
    if (marks_forbidden && cycle >= marks_forbidden_from && mark_seen !== 1'b0)
      fail($sformatf("mark_seen %b before the start load", mark_seen));
  endfunction

  // Markers must stay off from a clear or reset until the next start load
  function automatic void forbid_marks(int delay);
    marks_forbidden = 1'b1;
    marks_forbidden_from = cycle + delay;
  endfunction

  function automatic void check_status();
    case (eb_mode)
      EB_ZERO: if (eb_status !== 2'b00) fail($sformatf("eb_status %b, expected 00", eb_status));
      EB_OVERFLOW: if (eb_status !== 2'b01) fail($sformatf("eb_status %b, expected 01 (overflow)", eb_status));
      default: ;
    endcase
  endfunction

  function automatic void check_sequence();
    logic [31:0] tag = dm_wdata[31:0];
    real lag;
    if (!seq_on)
      return;
    if (dm_wdata[63:32] !== scramble(tag) || tag >= rx_words) begin
      fail($sformatf("dm_wdata %h is no ADC word sent so far", dm_wdata));
      seq_on = 1'b0;
      return;
    end
    if (seq_first) begin
      lag = ($realtime - capture_time[tag % 65536]) / period_ns;
      if (lag < LAG_MIN || lag > LAG_MAX)
        fail($sformatf("after a start load word %0d is %.1f cycles old, expected %0d to %0d", tag, lag, LAG_MIN, LAG_MAX));
      seq_first = 1'b0;
    end else if (tag != seq_prev + 1) begin
      // Only the announced step-back may break the count, and only once
      if (stepback_size >= 1 && tag == seq_prev + 1 - stepback_size) begin
        if (stepback_latency < 0)
          stepback_latency = cycle - stepback_cycle;
        if (stepback_latency > LOAD_SETTLE)
          fail($sformatf("step-back seen %0d cycles after the load", stepback_latency));
        if (cycle - stepback_cycle != stepback_latency)
          fail($sformatf("step-back seen %0d cycles after the load, earlier loads took %0d",
                         cycle - stepback_cycle, stepback_latency));
        stepback_size = -1;
      end else begin
        fail($sformatf("dm_wdata word %0d follows word %0d", tag, seq_prev));
      end
    end
    if (mark_seen !== mark_of(tag))
      fail($sformatf("mark_seen %b with word %0d, expected %b", mark_seen, tag, mark_of(tag)));
    if (mark_seen === 1'b1)
      marks_seen++;
    seq_prev = tag;
    seq_count++;
  endfunction

  function automatic void check_mixer();
    if (!ps_on) begin
      word_history.delete();
      return;
    end
    word_history[cycle] = dm_wdata;
    if (word_history.exists(cycle - 3)) begin
      int expected_i = mix(word_history[cycle-3], 1'b0);
      int expected_q = mix(word_history[cycle-3], 1'b1);
      if (int'($signed(ps_i)) != expected_i || int'($signed(ps_q)) != expected_q)
        fail($sformatf("ps %0d/%0d for word %h, expected %0d/%0d", $signed(ps_i), $signed(ps_q),
                       word_history[cycle-3], expected_i, expected_q));
      else
        ps_checked++;
      word_history.delete(cycle - 3);
    end
  endfunction

  function automatic void check_idle();
    if (!idle_on)
      return;
    if (eq_valid !== 1'b0 || eq_data !== '0 || eb_status !== 2'b00)
      fail($sformatf("idle lane shows eq_valid %b eq_data %h eb_status %b", eq_valid, eq_data, eb_status));
    if (idle_first) begin
      idle_wdata = dm_wdata;
      idle_ps = {ps_i, ps_q};
      idle_nb = {nb_west_out, nb_east_out};
      idle_mark = mark_seen;
      idle_first = 1'b0;
    end else if (dm_wdata !== idle_wdata || {ps_i, ps_q} !== idle_ps || {nb_west_out, nb_east_out} !== idle_nb
                 || mark_seen !== idle_mark) begin
      fail("an output of the idle lane changed");
      idle_wdata = dm_wdata;
      idle_ps = {ps_i, ps_q};
      idle_nb = {nb_west_out, nb_east_out};
      idle_mark = mark_seen;
    end else begin
      idle_checked++;
    end
  endfunction

  // Outputs are sampled in the middle of each cycle and the scheduled inputs
  // go out. The sequencing steps wait for cycle_done, so what they drive
  // directly overrides the schedule in that same cycle.
  event cycle_done;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      check_eq();
      check_neighbors();
      check_status();
      check_marks();
      check_sequence();
      check_mixer();
      check_idle();
      if (errors > MAX_ERRORS)
        finish_run("stopped after too many errors");
    end
    drive_inputs();
    -> cycle_done;
  end

  // Sequencing steps, as the top's enable sequencer drives them
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(cycle_done);
  endtask

  // Assert the reset away from both clock edges, then release it the same way
  task automatic apply_reset(int length);
    @(cycle_done);
    seq_on = 1'b0;
    ps_on = 1'b0;
    cfg_enable = 1'b0;
    cfg_clear = 1'b0;
    cfg_deskew_load = 1'b0;
    drop_schedule();
    #(period_ns * 0.21);
    core_rst_n = 1'b0;
    forbid_marks(RESET_REACH);
    #(period_ns * length);
    core_rst_n = 1'b1;
    @(cycle_done);
  endtask

  task automatic clear_lane();
    cfg_enable = 1'b0;
    cfg_clear = 1'b1;
    forbid_marks(CLEAR_REACH);
    wait_cycles(CLEAR_CYCLES);
    cfg_clear = 1'b0;
  endtask

  task automatic load_pointer(int offset);
    cfg_deskew = 5'(offset);
    cfg_deskew_load = 1'b1;
    stepback_cycle = cycle;
    wait_cycles(1);
    cfg_deskew_load = 1'b0;
  endtask

  // Hold cfg_enable for at least START_CYCLES before the start load, as the sequencer does. A load in the
  // first few cycles of cfg_enable finds the write side not yet restarted and reads words of the last run.
  task automatic start_lane(int offset, int hold = START_CYCLES);
    cfg_enable = 1'b1;
    wait_cycles(hold);
    load_pointer(offset);
    marks_forbidden = 1'b0;
    wait_cycles(LOAD_SETTLE);
    if (word_mode == WORDS_TAGGED) begin
      seq_first = 1'b1;
      seq_on = 1'b1;
    end
    ps_on = 1'b1;
  endtask

  task automatic bring_up();
    apply_reset(RESET_CYCLES + 4);
    wait_cycles(8);
    monitor_on = 1'b1;
    clear_lane();
    start_lane($urandom_range(18));
  endtask

  task automatic stop_lane();
    seq_on = 1'b0;
    ps_on = 1'b0;
    cfg_enable = 1'b0;
    wait_cycles(2);
    clear_lane();
  endtask

  task automatic report_progress();
    $display("[%s] cycle %0d: %0d corrected words, %0d ordered ADC words, %0d partial sums", test_name, cycle,
             eq_checked, seq_count, ps_checked);
  endtask

  task automatic stream_random_lines(int count);
    int first = cycle + 2;
    for (int index = 0; index < count; index++)
      schedule_random_line(first + index);
  endtask

  task automatic require(bit condition, string message);
    if (!condition)
      fail(message);
  endtask

  // filter: the case file through the ports on the schedule
  logic [179:0] stim_lines [MAX_LINES];
  logic [79:0] expect_lines [MAX_LINES];

  task automatic run_filter();
    string case_dir = $sformatf("tests/cases/lane_t%0d", pjc_pkg::TAPS);
    int line_count = 0;
    int mismatches = 0;
    int first;
    int window_words;
    real start_ns;
    foreach (stim_lines[index]) begin
      stim_lines[index] = '1;
      expect_lines[index] = '1;
    end
    $display("[%s] TAPS %0d, reading %s", test_name, pjc_pkg::TAPS, case_dir);
    $readmemh({case_dir, "/stim.hex"}, stim_lines);
    $readmemh({case_dir, "/expect.hex"}, expect_lines);
    while (line_count < MAX_LINES && stim_lines[line_count] !== '1)
      line_count++;
    require(line_count > 0, "the case has no lines");
    require(line_count < MAX_LINES, "the case has more lines than the bench holds");
    require(expect_lines[line_count] === '1 && (line_count == 0 || expect_lines[line_count-1] !== '1),
            "stim.hex and expect.hex differ in length");

    // Check the case against the specification's filter
    for (int index = 0; index < line_count; index++) begin
      logic [179:0] line = stim_lines[index];
      logic [79:0] model;
      if (line[179:176] !== {4{line[175]}} || line[163:161] !== 3'b000
          || (line[159:112] >> NBW) !== '0 || (line[111:64] >> NBW) !== '0) begin
        fail($sformatf("case line %0d breaks the stimulus format: %h", index, line));
        continue;
      end
      model = filter_word(line[63:0], line[112 +: NBW], line[64 +: NBW], line[175:164], line[160]);
      if (model !== expect_lines[index]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("case line %0d: expect.hex %h, the specification's filter gives %h", index,
                         expect_lines[index], model));
      end
    end
    require(mismatches == 0, $sformatf("%0d case lines disagree with the specification's filter", mismatches));
    $display("[%s] %0d lines read, %0d disagree with the bench's filter", test_name, line_count, mismatches);

    bring_up();
    first = cycle + 2;
    for (int index = 0; index < line_count; index++) begin
      logic [179:0] line = stim_lines[index];
      schedule_line(first + index, line[63:0], line[112 +: NBW], line[64 +: NBW], line[175:164], line[160],
                    expect_lines[index]);
    end

    // Time the stretch in which every stage holds a word, from the first word out to the last word in
    wait_until(first + 8);
    require(eq_valid === 1'b1, "eq_valid low when the first word is due");
    start_ns = $realtime;
    window_words = eq_checked;
    while (cycle < first + line_count) begin
      wait_until(cycle + 500 < first + line_count ? cycle + 500 : first + line_count);
      report_progress();
    end
    require(eq_checked - window_words == line_count - 8,
            $sformatf("%0d words in the %0d cycles of the sustained window", eq_checked - window_words, line_count - 8));
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);

    wait_until(first + line_count + 12);
    report_progress();
    require(eq_checked == line_count, $sformatf("%0d of %0d words came out", eq_checked, line_count));
    require(nb_checked == line_count, $sformatf("%0d of %0d neighbor words checked", nb_checked, line_count));
    require(seq_count > line_count, "the ADC words stopped");
    finish_run($sformatf("%0d corrected words", eq_checked));
  endtask

  // wander: rx_clk drifts +-2 periods with 20 ps of jitter
  task automatic run_wander();
    int start;
    int phase_steps;
    rx_jitter_ns = 0.020;
    rx_slew_ns = 0.002;
    bring_up();
    start = seq_count;
    phase_steps = int'(2.0 * period_ns / rx_slew_ns) + 50;
    foreach (wander_targets[index]) begin
      rx_phase_target_ns = wander_targets[index] * period_ns;
      $display("[%s] rx_clk phase moving to %0.1f periods", test_name, wander_targets[index]);
      for (int step = 0; step < phase_steps * (index == 1 ? 2 : 1); step += 500) begin
        wait_cycles(500);
        report_progress();
      end
      require(rx_phase_ns == rx_phase_target_ns, "rx_clk phase did not reach its target");
    end
    require(seq_count - start >= 4 * phase_steps, $sformatf("only %0d words checked", seq_count - start));
    require(marks_seen >= 10, $sformatf("only %0d markers seen", marks_seen));
    finish_run($sformatf("%0d words in order through the phase ramp at %0.0f%% duty", seq_count, rx_duty_pct));
  endtask

  // stepback: a start load, then one step-back of each size
  task automatic run_stepback();
    mark_period = 13;
    mark_phase = 5;
    rx_jitter_ns = 0.010;
    bring_up();
    for (int size = 0; size <= 18; size++) begin
      if (size > 0) begin
        stop_lane();
        start_lane($urandom_range(18));
      end
      wait_cycles(12);
      if (size > 0)
        stepback_size = size;
      load_pointer(size);
      wait_cycles(30);
      require(stepback_size < 0, $sformatf("no step-back of %0d seen", size));
      stepback_size = -1;
      $display("[%s] step-back of %0d checked, %0d words and %0d markers so far", test_name, size, seq_count,
               marks_seen);
    end

    // Drive occupancy past 28 with two step-backs of 18
    stop_lane();
    start_lane(0);
    wait_cycles(12);
    stepback_size = 18;
    load_pointer(18);
    wait_cycles(20);
    require(stepback_size < 0, "no step-back of 18 seen before the overflow step");
    seq_on = 1'b0;
    ps_on = 1'b0;
    eb_mode = EB_ANY;
    load_pointer(18);
    wait_cycles(8);
    eb_mode = EB_OVERFLOW;
    wait_cycles(20);
    eb_mode = EB_ANY;
    stop_lane();
    wait_cycles(4);
    eb_mode = EB_ZERO;
    wait_cycles(20);
    require(marks_seen >= 50, $sformatf("only %0d markers seen", marks_seen));
    finish_run($sformatf("%0d words, %0d markers, step-backs seen %0d cycles after the load", seq_count, marks_seen,
                         stepback_latency));
  endtask

  // Measure how many cycles after the edge that first takes cfg_enable the
  // first word comes out, with a word offered in every cycle
  task automatic measure_enable_latency(output int latency);
    int enabled;
    stop_lane();
    drop_schedule();
    wait_cycles(6);
    stream_random_lines(60);
    eq_first_open = 1'b1;
    eq_first_cycle = -1;
    wait_cycles(4);
    cfg_enable = 1'b1;
    enabled = cycle + 1;
    wait_cycles(30);
    require(eq_first_cycle >= 0, "no word came out after the enable");
    latency = eq_first_cycle - enabled;
    $display("[%s] enable taken on edge %0d, first word out in cycle %0d", test_name, enabled, eq_first_cycle);
    wait_cycles(40);
  endtask

  // Hold cfg_enable, a load and a word in every cycle across the release of
  // core_rst_n. The lane must ignore all of it up to the fourth edge and take
  // cfg_enable on the fifth, so its first word comes out as long after that
  // edge as after an enable of a cleared lane, and the next load is a start load.
  task automatic release_round(int round, int enable_latency);
    int released;
    int earlier;
    int first_line;
    int line_count = RESET_CYCLES + 80;
    stop_lane();
    drop_schedule();
    wait_cycles(4);

    // Assert the reset, then offer everything while it holds
    #(period_ns * 0.21);
    core_rst_n = 1'b0;
    forbid_marks(RESET_REACH);
    wait_cycles(RESET_REACH);
    cfg_enable = 1'b1;
    cfg_deskew = 5'd18;
    cfg_deskew_load = 1'b1;
    earlier = eq_checked;
    first_line = cycle + 2;
    stream_random_lines(line_count);
    eq_first_open = 1'b1;
    eq_first_cycle = -1;
    wait_cycles(RESET_CYCLES - RESET_REACH);

    // Release at a different point of the core cycle in each round
    @(posedge core_clk);
    #(period_ns * (0.12 + 0.3 * round));
    core_rst_n = 1'b1;
    released = cycle;

    // Keep the load up to the fourth edge
    do
      @(cycle_done);
    while (cycle < released + RELEASE_EDGE - 1);
    cfg_deskew_load = 1'b0;
    $display("[%s] release round %0d: core_rst_n rose after edge %0d, load held to edge %0d", test_name, round,
             released, cycle);

    start_lane(18);
    wait_cycles(line_count + 20);
    require(eq_first_cycle == released + RELEASE_EDGE + enable_latency,
            $sformatf("first word out in cycle %0d, expected %0d (enable on edge %0d after the release)",
                      eq_first_cycle, released + RELEASE_EDGE + enable_latency, RELEASE_EDGE));
    require(eq_checked - earlier == first_line + line_count + 8 - eq_first_cycle,
            $sformatf("%0d words came out after the release", eq_checked - earlier));
  endtask

  // reset: core_rst_n alone in mid-traffic at its minimum length, at six
  // points of the core cycle and six phases of rx_clk, then the edge on
  // which the lane leaves reset
  task automatic run_reset();
    int asserted;
    int earlier;
    int enable_latency;
    mark_period = 5;
    mark_phase = 2;
    bring_up();
    rx_slew_ns = 0.02;
    for (int round = 0; round < 6; round++) begin
      rx_phase_target_ns = period_ns * round / 6.0;
      earlier = eq_checked;
      stream_random_lines(400);
      wait_cycles(150 + 7 * round);
      require(eq_valid === 1'b1, "no traffic before the reset");
      seq_on = 1'b0;
      ps_on = 1'b0;
      eb_mode = EB_ANY;

      // Keep the inputs active through the reset, which alone must stop the lane
      #(period_ns * (0.05 + 0.17 * round));
      core_rst_n = 1'b0;
      forbid_marks(RESET_REACH);
      asserted = cycle;
      eq_dont_care_until = asserted + RESET_REACH;
      drop_expectations_from(asserted, asserted + 1);
      #(period_ns * RESET_CYCLES);
      core_rst_n = 1'b1;
      $display("[%s] round %0d: core_rst_n low from cycle %0d to %0d, %0d words before it", test_name, round,
               asserted, cycle, eq_checked - earlier);

      // Access in the first cycle after release, while the lane's reset still holds
      @(cycle_done);
      drop_schedule();
      dm_rdata = random_word();
      dm_valid = 1'b1;
      cfg_enable = 1'b1;
      cfg_deskew_load = 1'b1;
      cfg_deskew = 5'd3;
      wait_cycles(1);
      cfg_enable = 1'b0;
      cfg_deskew_load = 1'b0;
      idle_random = 1'b0;
      wait_cycles(8);
      eb_mode = EB_ZERO;
      wait_cycles(4);
      idle_first = 1'b1;
      idle_on = 1'b1;
      wait_cycles(40);
      idle_on = 1'b0;
      idle_random = 1'b1;

      // Restart
      earlier = eq_checked;
      clear_lane();
      start_lane($urandom_range(18));
      stream_random_lines(200);
      wait_cycles(220);
      require(eq_checked - earlier == 200, $sformatf("%0d of 200 words after the restart", eq_checked - earlier));
    end
    require(idle_checked >= 6 * 35, "the lane was not idle after each reset");

    measure_enable_latency(enable_latency);
    for (int round = 0; round < 3; round++)
      release_round(round, enable_latency);
    finish_run($sformatf("%0d corrected words, %0d ordered ADC words", eq_checked, seq_count));
  endtask

  // Clear with loads in its first, middle and last cycles, all to be ignored
  task automatic clear_with_loads();
    cfg_enable = 1'b0;
    cfg_clear = 1'b1;
    forbid_marks(CLEAR_REACH);
    for (int index = 0; index < CLEAR_CYCLES; index++) begin
      cfg_deskew_load = index == 0 || index == CLEAR_CYCLES / 2 || index == CLEAR_CYCLES - 1;
      cfg_deskew = 5'd7;
      wait_cycles(1);
    end
    cfg_deskew_load = 1'b0;
    cfg_clear = 1'b0;
  endtask

  // enable: disable in mid-traffic, then a clear makes the next load a start load
  task automatic run_enable();
    int dropped;
    int earlier;
    mark_period = 3;
    mark_phase = 1;
    bring_up();
    stream_random_lines(500);
    wait_cycles(200);
    require(eq_valid === 1'b1, "no traffic before the disable");

    // eq_valid falls two cycles after cfg_enable, while words keep arriving
    cfg_enable = 1'b0;
    dropped = cycle;
    seq_on = 1'b0;
    ps_on = 1'b0;
    drop_expectations_from(dropped + 2, dropped + 1);
    $display("[%s] cfg_enable low in cycle %0d", test_name, dropped);
    wait_cycles(40);
    earlier = eq_checked;
    clear_lane();
    drop_schedule();
    idle_random = 1'b0;
    wait_cycles(8);
    idle_first = 1'b1;
    idle_on = 1'b1;
    wait_cycles(100);
    idle_on = 1'b0;
    idle_random = 1'b1;
    require(idle_checked >= 90, "the lane was not idle after the disable");

    // Without a clear this load would step back by 18 and repeat 17 words.
    // The long hold walks the read side over stale marker words first.
    clear_with_loads();
    start_lane(18, 64);
    stream_random_lines(300);
    wait_cycles(320);
    require(eq_checked - earlier == 300, $sformatf("%0d of 300 words after the new enable", eq_checked - earlier));
    finish_run($sformatf("%0d corrected words, %0d ordered ADC words", eq_checked, seq_count));
  endtask

  // ps: mixer partial sums of random words
  task automatic run_partial_sums();
    for (int p = 0; p < 8; p++) begin
      real theta = 2.0 * 3.14159265358979 * 28.0 * p / 64.0;
      int coef_i = int'($floor(256.0 * $cos(theta) + 0.5));
      int coef_q = int'($floor(-256.0 * $sin(theta) + 0.5));
      require(coef_i == COEF_I[p] && coef_q == COEF_Q[p], $sformatf("coefficient table differs at position %0d", p));
    end
    word_mode = WORDS_RANDOM;
    bring_up();
    for (int step = 0; step < 4; step++) begin
      wait_cycles(500);
      report_progress();
    end
    require(ps_checked >= 1900, $sformatf("only %0d partial sums checked", ps_checked));
    finish_run($sformatf("%0d partial sums", ps_checked));
  endtask

  // idle: with cfg_enable low nothing moves while the ADC data toggles
  task automatic run_idle();
    real start_ns;
    idle_random = 1'b0;
    apply_reset(RESET_CYCLES + 4);
    monitor_on = 1'b1;
    wait_cycles(12);
    idle_first = 1'b1;
    idle_on = 1'b1;
    gates_quiet = 1'b1;
    wait_cycles(300);
    idle_on = 1'b0;
    gates_quiet = 1'b0;

    // Again after a period of traffic, a disable and a clear
    idle_random = 1'b1;
    clear_lane();
    start_lane($urandom_range(18));
    stream_random_lines(200);
    wait_cycles(220);
    drop_schedule();
    stop_lane();
    idle_random = 1'b0;
    wait_cycles(12);
    idle_first = 1'b1;
    idle_on = 1'b1;
    gates_quiet = 1'b1;
    start_ns = $realtime;
    wait_cycles(300);
    idle_on = 1'b0;
    gates_quiet = 1'b0;
    require(idle_checked >= 590, $sformatf("only %0d idle cycles checked", idle_checked));
    require(eq_checked == 200, $sformatf("%0d of 200 words between the idle spells", eq_checked));

    // The power figure takes the second spell, the lane disabled after traffic
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // Give the end of the spell a cycle to be judged before the verdict
    wait_cycles(1);
    finish_run($sformatf("%0d idle cycles", idle_checked));
  endtask

  // Watchdog
  initial begin
    #WATCHDOG_NS fail("watchdog");
    finish_run("watchdog expired");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "filter";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("duty=%f", rx_duty_pct)) rx_duty_pct = 50.0;
    void'($urandom(seed));
    rx_offset_ns = period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    $display("[%s] lane bench: TAPS %0d, period %0.4f ns, rx_clk high %0.1f%%, seed %0d", test_name, pjc_pkg::TAPS,
             period_ns, rx_duty_pct, seed);
    if (pjc_pkg::TAPS < 5 || pjc_pkg::TAPS > 13 || pjc_pkg::TAPS % 2 == 0) begin
      fail("TAPS outside 5 to 13 or even");
      finish_run("unsupported TAPS");
    end

    fork
      drive_core_clock();
      drive_rx_clock();
    join_none

    case (test_name)
      "filter": run_filter();
      "wander": run_wander();
      "stepback": run_stepback();
      "reset": run_reset();
      "enable": run_enable();
      "ps": run_partial_sums();
      "idle": run_idle();
      default: begin
        fail({"unknown test ", test_name});
        finish_run("nothing run");
      end
    endcase
  end

endmodule
