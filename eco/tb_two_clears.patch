--- a/tb/pjc_tb.sv
+++ b/tb/pjc_tb.sv
@@ -88,6 +88,23 @@
   // An enable lead that puts the acquire round well after a lane that stopped in START has started
   localparam int LATE_LEAD = 120;
 
+  // Lane 7 stopped after edge 24 of an enable, with its write side restarted but not yet fresh, and back
+  // 6 frames before the round that follows the retry
+  localparam int RETRY_LANE = 7;
+  localparam int RETRY_STOP_EDGE = 24;
+  localparam int RETRY_RETURN_FRAMES = 6;
+
+  // Lane 4 stopped after edge 21 of an enable, after its write side has restarted and before its first word.
+  // A disable on edge 40 and an enable in its CLEAR clear it again, it gets one rx_clk edge on edge 11 of that
+  // CLEAR, and it is back 7 frames before the next round. At the phase that the lane has in these cases, edge 21
+  // is the only stop that leaves its pointer at 0 with the clear level low in its synchronizer. A stop one edge
+  // earlier or later takes the case back to a plain flush on the return.
+  localparam int TICK_LANE = 4;
+  localparam int TICK_STOP_EDGE = 21;
+  localparam int TICK_DISABLE_EDGE = 40;
+  localparam int TICK_EDGE = 11;
+  localparam int TICK_RETURN_FRAMES = 7;
+
   // Bound the core cycles from a disable or reset to eq_valid low, which pass through the
   // sequencer, the reset synchronizers and the lane's port registers
   localparam int FALL_CYCLES = 8;
@@ -2051,6 +2068,8 @@
     reg_write(REG_SETTLE, settle);
     relink_wander();
     stop_in_start();
+    stop_across_retry();
+    edge_in_clear();
   endtask
 
   // Lock with SETTLE above one marker round and move lane 2 two frames later: the first round after the
@@ -2598,6 +2617,141 @@
     disable_canceller("after the stop in START");
   endtask
 
+  // Stop lane 7 after edge 24 of an enable, when its write side has restarted from the clear but is not yet
+  // fresh. The acquire round misses the lane, and the retry clears it again with its clock stopped, so the
+  // write side must be flushed once the clock returns. The lane returns 6 frames before the next round, whose
+  // marker is among the words that the flush discards, so that round misses the lane as well. The lock follows
+  // a second retry and must be bit-exact with no error bit.
+  task automatic stop_across_retry();
+    int          chosen;
+    longint      lock;
+    longint      marker;
+    longint      cycle_zero;
+    int          skew [LANES];
+    int          lane;
+    logic [31:0] value;
+    lane = RETRY_LANE;
+    progress($sformatf("lane %0d stopped from edge %0d of an enable across a retry", lane, RETRY_STOP_EDGE));
+    skew = '{0, 345, 110, 780, 500, 230, 660, 400};
+    set_skew(skew, 300);
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 2, ENABLE_LEAD, chosen, lock);
+    marker = lock - 3 * MARK_PERIOD;
+    cycle_zero = enable_cycle();
+
+    // Stop the lane before its write side is fresh, with its frames dropped
+    wait_edge(cycle_zero + RETRY_STOP_EDGE, "stop of the lane before its write side is fresh");
+    stop_lanes(LANES'(1) << lane, 1);
+    progress($sformatf("lane %0d stopped after edge %0d, edge %0d of the enable, lock expected on frame %0d",
+                       lane, cycle_zero + RETRY_STOP_EDGE, RETRY_STOP_EDGE, lock));
+
+    // Expect the acquire round to miss the stopped lane
+    wait_leading(marker + 48);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
+      fail($sformatf("after the acquire round without lane %0d: STATUS 0x%08h (%s), expected a retry from CLEAR",
+                     lane, value, state_name(value[2:0])));
+    else progress($sformatf("after the acquire round without lane %0d: STATUS 0x%08h (%s)", lane, value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h1, $sformatf("RETRIES after the acquire round without lane %0d", lane));
+
+    // Return the lane just before the next round
+    wait_leading(marker + MARK_PERIOD - RETRY_RETURN_FRAMES);
+    start_lanes(LANES'(1) << lane, u_scoreboard.cycle + 1, "return of the stopped lane");
+    progress($sformatf("lane %0d back %0d frames before marker frame %0d", lane, RETRY_RETURN_FRAMES, marker + MARK_PERIOD));
+
+    // Expect that round to miss the lane too, since the flush after the return discards its marker
+    wait_leading(marker + MARK_PERIOD + 48);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
+      fail($sformatf("after the round whose marker lane %0d lost in the flush: STATUS 0x%08h (%s), expected a second retry",
+                     lane, value, state_name(value[2:0])));
+    else progress($sformatf("after the round whose marker lane %0d lost in the flush: STATUS 0x%08h (%s)",
+                            lane, value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h2, $sformatf("RETRIES after the round whose marker lane %0d lost in the flush", lane));
+
+    // Expect the next round to acquire every lane, and the lock one round later
+    wait_leading(marker + 2 * MARK_PERIOD + 48);
+    expect_state(STATE_CHECK, "after the round that follows the second retry");
+    wait_words(lock, 32);
+    errors_stay_clear("after the stop across a retry");
+    check_running(2);
+    disable_canceller("after the stop across a retry");
+  endtask
+
+  // Release one lane for exactly one rx_clk edge, on its own phase after core_clk edge edge_number
+  task automatic tick_lane(input int k, input longint edge_number, input string what);
+    longint now;
+    wait_edge(edge_number, what);
+    now = now_ps();
+    #((floor_div(now - lane_anchor_ps[k] + RX_PERIOD_PS - 1, RX_PERIOD_PS) * RX_PERIOD_PS + lane_anchor_ps[k] - now) / 1000.0);
+    lane_halt[k] = 0;
+    #(0.1);
+    lane_halt[k] = 1;
+  endtask
+
+  // Stop lane 4 after edge 21 of an enable, when its write side has restarted from the clear and has not yet
+  // written a word, so that its pointer reads 0 as after a stop on a multiple of 64 words. A disable and an
+  // enable written in its CLEAR clear the lane again, which completes at once. One rx_clk edge in that CLEAR
+  // moves the write pointer before the clear level reaches the write side, and the clock stops again. Since
+  // the pointer had read 0 twice, the clear level must fall one cycle after cfg_clear all the same. The lane
+  // returns 7 frames before the next round, and its write side must start at once, so that the round takes
+  // its marker and the lock follows one round later with no retry.
+  task automatic edge_in_clear();
+    int          chosen;
+    longint      lock;
+    longint      marker;
+    longint      cycle_zero;
+    longint      clear_zero;
+    int          skew [LANES];
+    int          lane;
+    logic [31:0] value;
+    lane = TICK_LANE;
+    progress($sformatf("lane %0d stopped from edge %0d of an enable, one rx_clk edge in a later CLEAR", lane, TICK_STOP_EDGE));
+    skew = '{0, 345, 110, 780, 500, 230, 660, 400};
+    set_skew(skew, 300);
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 0, LATE_LEAD, chosen, lock);
+    marker = lock - MARK_PERIOD;
+    cycle_zero = enable_cycle();
+
+    // Stop the lane before the first word of its restarted write side
+    wait_edge(cycle_zero + TICK_STOP_EDGE, "stop of the lane before its first word");
+    stop_lanes(LANES'(1) << lane, 1);
+    progress($sformatf("lane %0d stopped after edge %0d, edge %0d of the enable", lane, cycle_zero + TICK_STOP_EDGE, TICK_STOP_EDGE));
+
+    // Disable, and enable again during the CLEAR of the disable
+    wait_edge(cycle_zero + TICK_DISABLE_EDGE, "disable with the lane stopped");
+    reg_write(REG_CTRL, ctrl_value & ~32'h1);
+    clear_zero = enable_cycle();
+    reg_write(REG_CTRL, ctrl_value);
+    if (enable_cycle() - clear_zero >= TICK_EDGE)
+      fail($sformatf("enable taken on edge %0d, %0d edges after the disable, not before the rx_clk edge on edge %0d",
+                     enable_cycle(), enable_cycle() - clear_zero, TICK_EDGE));
+    else progress($sformatf("disable taken on edge %0d, enable on edge %0d, lock expected on frame %0d",
+                            clear_zero, enable_cycle(), lock));
+
+    // Give the lane one rx_clk edge in that CLEAR
+    tick_lane(lane, clear_zero + TICK_EDGE, "one rx_clk edge in the CLEAR");
+    progress($sformatf("lane %0d given one rx_clk edge after edge %0d, edge %0d of the CLEAR", lane, clear_zero + TICK_EDGE, TICK_EDGE));
+    reg_expect(REG_RETRIES, 32'h0, "RETRIES after the enable in the CLEAR");
+
+    // Return the lane just before the next round, which must take its marker
+    wait_leading(marker - TICK_RETURN_FRAMES);
+    start_lanes(LANES'(1) << lane, u_scoreboard.cycle + 1, "return of the stopped lane");
+    progress($sformatf("lane %0d back %0d frames before marker frame %0d", lane, TICK_RETURN_FRAMES, marker));
+    wait_leading(marker + 48);
+    expect_state(STATE_CHECK, $sformatf("after the round that lane %0d joined %0d frames before it", lane, TICK_RETURN_FRAMES));
+    reg_expect(REG_RETRIES, 32'h0, $sformatf("RETRIES after the round that lane %0d joined %0d frames before it", lane, TICK_RETURN_FRAMES));
+    wait_words(lock, 32);
+    errors_stay_clear("after the edge in the CLEAR");
+    check_running(0);
+    disable_canceller("after the edge in the CLEAR");
+  endtask
+
   // Stop one lane for 5 cycles from edge 39 of a fresh enable, 5 cycles after the start load, with its frames
   // late. The lane must start again at the start load's occupancy. Once eq_valid is high, every rx_clk runs
   // 2 ps slow for 888 cycles, which takes two words from every buffer, so a lane left with a short lead
