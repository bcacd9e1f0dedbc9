--- a/tb/pjc_lane_tb.sv
+++ b/tb/pjc_lane_tb.sv
@@ -20,6 +20,10 @@
   localparam int RESET_REACH = 4;
   localparam int CLEAR_REACH = 3;
   localparam int RELEASE_EDGE = 5;
+  localparam int RETURN_REACH = 32;
+  localparam int HELD_REACH = 6;
+  localparam int TRAFFIC_LINES = 64;
+  localparam int REPEAT_CYCLES = 32;
   localparam real WATCHDOG_NS = 40000.0;
   localparam real ADC_HOLD_NS = 0.150;
   localparam real ADC_SETTLE_NS = 0.420;
@@ -39,6 +43,11 @@
   localparam int COEF_I [0:7] = '{256, -237, 181, -98, 0, 98, -181, 237};
   localparam int COEF_Q [0:7] = '{0, -98, 181, -237, 256, -237, 181, -98};
 
+  // Cycles of the clear in which rx_clk returns, and cycles of cfg_enable in which it stops
+  localparam int RETURN_POINTS [5] = '{1, 4, 8, 12, 15};
+  localparam int STOP_POINTS [3] = '{6, 10, 14};
+  localparam int LATE_LOAD = 24;
+
   // Ports
   logic core_clk = 1'b0;
   logic rx_clk = 1'b0;
@@ -159,6 +168,7 @@
   real wander_targets [3] = '{2.0, -2.0, 0.0};
   int unsigned rx_words = 0;
   real capture_time [65536];
+  bit rx_stopped = 1'b0;
 
   function automatic logic [31:0] scramble(logic [31:0] index);
     return (index * 32'h9E3779B1) ^ 32'hC3A55A3C;
@@ -221,6 +231,12 @@
         fail("rx_clk schedule went backwards");
       else
         #(rise_ns - $realtime);
+
+      // Skip the edge while the ADC link is down, so the held word is captured when it returns
+      if (rx_stopped) begin
+        nominal_ns += period_ns;
+        continue;
+      end
       rx_clk = 1'b1;
       if (rx_words > 0)
         capture_time[(rx_words - 1) % 65536] = $realtime;
@@ -418,6 +434,19 @@
   int stepback_size = -1;
   int stepback_cycle = 0;
   int stepback_latency = -1;
+  real start_lag = -1.0;
+
+  bit start_watch = 1'b0;
+  int start_after = 0;
+  int start_by = 0;
+  int start_cycle = -1;
+  int start_slack = 0;
+  int unsigned start_tag = 0;
+  int unsigned fresh_first = 0;
+
+  bit repeat_on = 1'b0;
+  logic [63:0] repeat_history [int];
+  int repeat_checked = 0;
 
   bit ps_on = 1'b0;
   logic [63:0] word_history [int];
@@ -512,8 +541,10 @@
     end
     if (seq_first) begin
       lag = ($realtime - capture_time[tag % 65536]) / period_ns;
-      if (lag < LAG_MIN || lag > LAG_MAX)
-        fail($sformatf("after a start load word %0d is %.1f cycles old, expected %0d to %0d", tag, lag, LAG_MIN, LAG_MAX));
+      if (lag < LAG_MIN || lag > LAG_MAX + start_slack)
+        fail($sformatf("after a start load word %0d is %.1f cycles old, expected %0d to %0d", tag, lag, LAG_MIN,
+                       LAG_MAX + start_slack));
+      start_lag = lag;
       seq_first = 1'b0;
     end else if (tag != seq_prev + 1) begin
       // Only the announced step-back may break the count, and only once
@@ -538,6 +569,46 @@
     seq_count++;
   endfunction
 
+  // The relink runs mark every ADC word, so mark_seen rises with the first word of a started lane
+  function automatic void check_start();
+    logic [31:0] tag = dm_wdata[31:0];
+    if (!start_watch)
+      return;
+    if (mark_seen !== 1'b1) begin
+      if (cycle == start_by)
+        fail($sformatf("lane not started by cycle %0d", start_by));
+      return;
+    end
+    start_watch = 1'b0;
+    marks_forbidden = 1'b0;
+    start_cycle = cycle;
+    start_tag = tag;
+    if (cycle < start_after)
+      fail($sformatf("lane started in cycle %0d, expected from cycle %0d on", cycle, start_after));
+    if (dm_wdata[63:32] !== scramble(tag) || tag < fresh_first || tag >= rx_words)
+      fail($sformatf("first word of the start %h, expected word %0d or a later one", dm_wdata, fresh_first));
+    seq_first = 1'b1;
+    seq_on = 1'b1;
+    ps_on = 1'b1;
+  endfunction
+
+  // A stopped rx_clk freezes the buffer, so a lane that waits for its start reads the same 32 words over
+  function automatic void check_repeat();
+    if (!repeat_on) begin
+      repeat_history.delete();
+      return;
+    end
+    repeat_history[cycle] = dm_wdata;
+    if (repeat_history.exists(cycle - REPEAT_CYCLES)) begin
+      if (dm_wdata !== repeat_history[cycle - REPEAT_CYCLES])
+        fail($sformatf("dm_wdata %h while rx_clk is stopped, %h %0d cycles before", dm_wdata,
+                       repeat_history[cycle - REPEAT_CYCLES], REPEAT_CYCLES));
+      else
+        repeat_checked++;
+      repeat_history.delete(cycle - REPEAT_CYCLES);
+    end
+  endfunction
+
   function automatic void check_mixer();
     if (!ps_on) begin
       word_history.delete();
@@ -589,7 +660,9 @@
       check_eq();
       check_neighbors();
       check_status();
+      check_start();
       check_marks();
+      check_repeat();
       check_sequence();
       check_mixer();
       check_idle();
@@ -1092,6 +1165,389 @@
     finish_run($sformatf("%0d idle cycles", idle_checked));
   endtask
 
+  // Relink runs
+  int start_latency = -1;
+  real lag_reference = -1.0;
+
+  task automatic stop_rx();
+    rx_stopped = 1'b1;
+    $display("[%s] rx_clk stopped in cycle %0d, word %0d held", test_name, cycle, rx_words - 1);
+  endtask
+
+  task automatic resume_rx();
+    rx_stopped = 1'b0;
+    $display("[%s] rx_clk back in cycle %0d", test_name, cycle);
+  endtask
+
+  // Drop cfg_enable as the sequencer does before a clear
+  task automatic disable_lane();
+    seq_on = 1'b0;
+    ps_on = 1'b0;
+    cfg_enable = 1'b0;
+    wait_cycles(2);
+  endtask
+
+  // Expect the first started word between two cycles
+  // Edges that rx_clk loses between the capture of that word and the start make it older by as many cycles.
+  task automatic watch_start(int after, int by, int slack = 0);
+    start_after = after;
+    start_by = by;
+    start_slack = slack;
+    start_cycle = -1;
+    start_lag = -1.0;
+    start_watch = 1'b1;
+  endtask
+
+  task automatic wait_start();
+    while (start_watch && cycle <= start_by)
+      @(cycle_done);
+    start_watch = 1'b0;
+  endtask
+
+  // Check the start, then send traffic through the started lane
+  // A start later than a normal one was held, and a held start must take the write side as soon as it holds
+  // four words, so its first word comes within reach of the first word sent after the write side restarted.
+  task automatic run_traffic(string what, int load, int reach = -1);
+    int earlier = eq_checked;
+    int words = seq_count;
+    require(start_cycle >= 0, $sformatf("%s: the lane did not start", what));
+    if (reach >= 0 && start_cycle - load > start_latency)
+      require(start_tag <= fresh_first + reach, $sformatf("%s: held start began with word %0d, %0d after word %0d",
+                                                           what, start_tag, start_tag - fresh_first, fresh_first));
+    require(start_lag > lag_reference - 0.5 && start_lag < lag_reference + 0.5 + start_slack,
+            $sformatf("%s: first word %.2f cycles old, a normal start gives %.2f", what, start_lag, lag_reference));
+    stream_random_lines(TRAFFIC_LINES);
+    wait_cycles(TRAFFIC_LINES + 12);
+    require(eq_checked - earlier == TRAFFIC_LINES,
+            $sformatf("%s: %0d of %0d words after the start", what, eq_checked - earlier, TRAFFIC_LINES));
+    require(seq_count - words >= TRAFFIC_LINES,
+            $sformatf("%s: %0d ordered ADC words after the start", what, seq_count - words));
+    $display("[%s] %s: started in cycle %0d, %0d cycles after the load, first word %.2f cycles old, %0d errors",
+             test_name, what, start_cycle, start_cycle - load, start_lag, errors);
+  endtask
+
+  // Take the latency and the word age of a normal start
+  task automatic calibrate_start();
+    int load;
+    disable_lane();
+    clear_lane();
+    fresh_first = rx_words;
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load = cycle;
+    watch_start(load + 1, load + LOAD_SETTLE);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    if (start_cycle < 0 || start_lag < 0.0) begin
+      fail("no normal start to take as the reference");
+      finish_run("no reference start");
+    end
+    start_latency = start_cycle - load;
+    lag_reference = start_lag;
+    $display("[%s] normal start %0d cycles after the load, first word %.2f cycles old", test_name, start_latency,
+             lag_reference);
+    run_traffic("normal start", load);
+  endtask
+
+  task automatic bring_up_marked();
+    mark_period = 1;
+    mark_phase = 0;
+    bring_up();
+    wait_cycles(40);
+    calibrate_start();
+  endtask
+
+  // rx_clk stops before the clear and returns the given number of cycles after the start load. Loads during the
+  // wait must not step the lane.
+  task automatic return_after_load(int delay);
+    int load;
+    disable_lane();
+    stop_rx();
+    wait_cycles(8);
+    clear_lane();
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load = cycle;
+    watch_start(load + delay, load + delay + RETURN_REACH);
+    load_pointer($urandom_range(18));
+
+    // Offer more loads while the lane waits
+    repeat_on = 1'b1;
+    repeat_checked = 0;
+    while (cycle + 12 < load + delay) begin
+      wait_cycles(9);
+      load_pointer($urandom_range(1, 18));
+    end
+    wait_until(load + delay);
+    repeat_on = 1'b0;
+    require(repeat_checked >= delay - REPEAT_CYCLES - 1, $sformatf("%0d cycles of the wait checked", repeat_checked));
+
+    // Bring the link back
+    fresh_first = rx_words - 1;
+    resume_rx();
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("return %0d cycles after the load", delay), load);
+
+    // A step-back shows that the lane counts as started
+    stepback_size = 5;
+    load_pointer(5);
+    wait_cycles(20);
+    require(stepback_size < 0, "no step-back of 5 after the held start");
+    stepback_size = -1;
+  endtask
+
+  // A clear drops a held start load, so the lane waits for a new one after the link returns
+  task automatic cancel_held_load();
+    int load;
+    disable_lane();
+    stop_rx();
+    wait_cycles(8);
+    clear_lane();
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load_pointer($urandom_range(18));
+    wait_cycles(20);
+
+    // Clear again before the link returns, then wait without a load
+    disable_lane();
+    clear_lane();
+    cfg_enable = 1'b1;
+    wait_cycles(10);
+    fresh_first = rx_words - 1;
+    resume_rx();
+    wait_cycles(60);
+
+    // Start with a new load
+    load = cycle;
+    watch_start(load + start_latency, load + start_latency);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    run_traffic("held load dropped by a second clear", load);
+  endtask
+
+  // rx_clk stops before the clear and returns in the given cycle of it
+  task automatic return_in_clear(int point);
+    int load;
+    disable_lane();
+    stop_rx();
+    wait_cycles(8);
+    cfg_clear = 1'b1;
+    forbid_marks(CLEAR_REACH);
+    wait_cycles(point);
+    resume_rx();
+    wait_cycles(CLEAR_CYCLES - point);
+    cfg_clear = 1'b0;
+    fresh_first = rx_words;
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load = cycle;
+    watch_start(load + start_latency, load + start_latency);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("return in cycle %0d of the clear", point), load);
+  endtask
+
+  // rx_clk stops in the given cycle of the clear and returns after the start load
+  task automatic stop_in_clear(int point);
+    int load;
+    disable_lane();
+    cfg_clear = 1'b1;
+    forbid_marks(CLEAR_REACH);
+    wait_cycles(point);
+    stop_rx();
+    wait_cycles(CLEAR_CYCLES - point);
+    cfg_clear = 1'b0;
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load = cycle;
+    watch_start(load + 20, load + 20 + RETURN_REACH);
+    load_pointer($urandom_range(18));
+    wait_cycles(19);
+    fresh_first = rx_words - 1;
+    resume_rx();
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("stop in cycle %0d of the clear", point), load);
+  endtask
+
+  // rx_clk stops the given number of cycles after cfg_enable, once the write side has restarted, and returns
+  // 40 cycles after a start load at cycle 24 of cfg_enable
+  task automatic stop_after_restart(int point);
+    int load;
+    int stopped;
+    disable_lane();
+    clear_lane();
+    fresh_first = rx_words;
+    cfg_enable = 1'b1;
+    wait_cycles(point);
+    stop_rx();
+    stopped = cycle;
+    wait_cycles(LATE_LOAD - point);
+    load = cycle;
+    watch_start(load + 40, load + 40 + RETURN_REACH, load + 40 - stopped);
+    load_pointer($urandom_range(18));
+    wait_cycles(39);
+    resume_rx();
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("stop %0d cycles after the enable", point), load);
+  endtask
+
+  // A second clear comes while the write side restarts from the first, with rx_clk stopped from its start
+  task automatic clear_during_restart();
+    int load;
+    disable_lane();
+    clear_lane();
+    cfg_enable = 1'b1;
+    wait_cycles(5);
+
+    // Stop the link and clear again before the write side holds four words
+    disable_lane();
+    stop_rx();
+    clear_lane();
+    cfg_enable = 1'b1;
+    wait_cycles(START_CYCLES);
+    load = cycle;
+    watch_start(load + 20, load + 20 + RETURN_REACH);
+    load_pointer($urandom_range(18));
+    wait_cycles(19);
+    fresh_first = rx_words - 1;
+    resume_rx();
+    wait_start();
+    wait_cycles(1);
+    run_traffic("second clear during the restart", load);
+  endtask
+
+  // relink: rx_clk back inside the clear, back after the start load, and stopped inside the clear or after it
+  task automatic run_relink();
+    bring_up_marked();
+    foreach (RETURN_POINTS[index])
+      return_in_clear(RETURN_POINTS[index]);
+    return_after_load(60);
+    return_after_load(150);
+    cancel_held_load();
+    for (int point = 0; point < CLEAR_CYCLES; point++)
+      stop_in_clear(point);
+    foreach (STOP_POINTS[index])
+      stop_after_restart(STOP_POINTS[index]);
+    clear_during_restart();
+    finish_run($sformatf("%0d corrected words, %0d ordered ADC words", eq_checked, seq_count));
+  endtask
+
+  // A start load the given number of cycles after the clear, with rx_clk running
+  task automatic load_after_clear(int hold);
+    int load;
+    int cleared;
+    disable_lane();
+    clear_lane();
+    cleared = cycle;
+    fresh_first = rx_words;
+    cfg_enable = 1'b1;
+    wait_cycles(hold);
+    load = cycle;
+    watch_start(load + start_latency, cleared + START_CYCLES + start_latency);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("load %0d cycles after the clear", hold), load, HELD_REACH);
+  endtask
+
+  // A start load soon after cfg_enable rises on a lane that was cleared and left disabled
+  task automatic load_after_idle(int hold, bit stopped);
+    int load;
+    int enabled;
+    disable_lane();
+    if (stopped)
+      stop_rx();
+    wait_cycles(8);
+    clear_lane();
+    wait_cycles(20);
+    if (stopped)
+      resume_rx();
+    wait_cycles(40);
+    cfg_enable = 1'b1;
+    enabled = cycle;
+    fresh_first = rx_words;
+    wait_cycles(hold);
+    load = cycle;
+    watch_start(load + start_latency, enabled + START_CYCLES + start_latency);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("load %0d cycles after an enable, rx_clk %s in the clear", hold,
+                          stopped ? "stopped" : "running"), load, HELD_REACH);
+  endtask
+
+  // core_rst_n with rx_clk running, then an enable and a start load without a clear
+  task automatic load_after_reset(int hold);
+    int load;
+    int enabled;
+    apply_reset(RESET_CYCLES + 4);
+    wait_cycles(8);
+    cfg_enable = 1'b1;
+    enabled = cycle;
+    fresh_first = rx_words;
+    wait_cycles(hold);
+    load = cycle;
+    watch_start(load + start_latency, enabled + START_CYCLES + start_latency);
+    load_pointer($urandom_range(18));
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("load %0d cycles after a reset and an enable", hold), load, HELD_REACH);
+  endtask
+
+  // early: start loads before the write side has restarted
+  task automatic run_early();
+    bring_up_marked();
+    load_after_reset(START_CYCLES);
+    for (int hold = 1; hold <= 12; hold++)
+      load_after_clear(hold);
+    load_after_idle(2, 1'b0);
+    load_after_idle(START_CYCLES, 1'b1);
+    load_after_idle(2, 1'b1);
+    load_after_idle(6, 1'b1);
+    finish_run($sformatf("%0d corrected words, %0d ordered ADC words", eq_checked, seq_count));
+  endtask
+
+  // A start load 2 cycles after the enable of a lane left disabled since its clear, with one rx_clk edge lost
+  // the given number of cycles after the enable
+  task automatic stall_after_idle(int stall);
+    int load;
+    int enabled;
+    disable_lane();
+    clear_lane();
+    wait_cycles(60);
+    cfg_enable = 1'b1;
+    enabled = cycle;
+    fresh_first = rx_words;
+    wait_cycles(2);
+    load = cycle;
+    watch_start(load + start_latency, enabled + START_CYCLES + start_latency, 1);
+    load_pointer($urandom_range(18));
+
+    // Lose one edge while the load waits
+    wait_until(enabled + stall);
+    stop_rx();
+    wait_cycles(1);
+    resume_rx();
+    wait_start();
+    wait_cycles(1);
+    run_traffic($sformatf("load 2 cycles after an enable, rx_clk stalled %0d cycles after it", stall), load);
+  endtask
+
+  // early_idle: early start loads on a lane that sat disabled after a reset, or that loses an rx_clk edge
+  task automatic run_early_idle();
+    bring_up_marked();
+    load_after_reset(2);
+    for (int stall = 4; stall <= 9; stall++)
+      stall_after_idle(stall);
+    finish_run($sformatf("%0d corrected words, %0d ordered ADC words", eq_checked, seq_count));
+  endtask
+
   // Watchdog
   initial begin
     #WATCHDOG_NS fail("watchdog");
@@ -1125,6 +1581,9 @@
       "enable": run_enable();
       "ps": run_partial_sums();
       "idle": run_idle();
+      "relink": run_relink();
+      "early": run_early();
+      "early_idle": run_early_idle();
       default: begin
         fail({"unknown test ", test_name});
         finish_run("nothing run");
