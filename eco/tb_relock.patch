--- a/tb/pjc_tb.sv
+++ b/tb/pjc_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_DESKEW0 = 12'h020;
   localparam logic [11:0] REG_DESKEW1 = 12'h024;
   localparam logic [11:0] REG_RETRIES = 12'h028;
-  localparam logic [31:0] ID_VALUE    = 32'h504A4311;
+  localparam logic [31:0] ID_VALUE    = 32'h504A4302;
 
   // Sequencer states in STATUS
   localparam int STATE_OFF = 0;
@@ -50,6 +50,44 @@
   localparam int STOP_CYCLES = 2000;
   localparam int STOP_SPREAD = 12;
 
+  // Edges from a restart's cycle 0 to the start load at the lanes, and the cycles in which a stopped
+  // lane's read pointer comes round its 32 words
+  localparam int START_LOAD_EDGE = 34;
+  localparam int BUFFER_WORDS = 32;
+
+  // Every rx_clk stopped this many frames after a marker round, with the marker still in the buffers
+  localparam int REPLAY_STOP_FRAMES = 10;
+  localparam int REPLAY_STOP_CYCLES = 1000;
+
+  // One lane stopped after a marker round and back some cycles after the restart's start load
+  localparam int RELINK_LANE = 5;
+  localparam int RELINK_STOP_FRAMES = 60;
+  localparam int RELINK_RETURN = 18;
+
+  // Every lane stopped after a round and back after the start load with a new spread, then wandering
+  localparam int WANDER_STOP_FRAMES = 100;
+  localparam int WANDER_RETURN_PS = 4600;
+  localparam int WANDER_PS = 2;
+  localparam int WANDER_CYCLES = 888;
+
+  // An extra marker round this many frames after a round
+  localparam int EXTRA_ROUND_FRAMES = 128;
+  localparam int OFF_PERIOD_FRAMES = 100;
+
+  // Every rx_clk stopped in START of an enable, once every write side counts as fresh after the clear and
+  // before the start load on edge 34
+  localparam int START_STOP_EDGE = 26;
+  localparam int START_STOP_CYCLES = 40;
+
+  // One lane stopped just after the start load, its frames late. A lane that kept its start through 5
+  // cycles would lead its reader by less than two words, which the wander after the lock then takes.
+  localparam int STALL_LANE = 3;
+  localparam int STALL_EDGE = 39;
+  localparam int STALL_CYCLES = 5;
+
+  // An enable lead that puts the acquire round well after a lane that stopped in START has started
+  localparam int LATE_LEAD = 120;
+
   // Bound the core cycles from a disable or reset to eq_valid low, which pass through the
   // sequencer, the reset synchronizers and the lane's port registers
   localparam int FALL_CYCLES = 8;
@@ -113,6 +151,12 @@
   longint lane_hide_from [LANES] = '{default: -1};
   longint lane_hide_to [LANES] = '{default: -1};
   bit     lane_hide [LANES];
+  longint lane_mark_from [LANES] = '{default: -1};
+  longint lane_mark_to [LANES] = '{default: -1};
+  bit     lane_mark [LANES];
+  bit     lane_halt [LANES] = '{default: 0};
+  bit     lane_drop [LANES] = '{default: 0};
+  int     lane_period_offset_ps [LANES] = '{default: 0};
   bit     stream = 0;
   logic [LANES-1:0] rx_clk;
   int     lane_frame [LANES];
@@ -180,14 +224,21 @@
       .advance_done    (lane_advance_done[k]),
       .hide_from       (lane_hide_from[k]),
       .hide_to         (lane_hide_to[k]),
+      .mark_from       (lane_mark_from[k]),
+      .mark_to         (lane_mark_to[k]),
+      .halt            (lane_halt[k]),
+      .drop            (lane_drop[k]),
+      .period_offset_ps (lane_period_offset_ps[k]),
       .rx_clk          (rx_clk[k]),
       .frame           (lane_frame[k]),
       .hide            (lane_hide[k]),
+      .mark            (lane_mark[k]),
       .count           (lane_count[k]),
       .anchor_ps       (lane_anchor_ps[k])
     );
 
-    assign lane_word[k] = lane_frame[k] >= 0 ? stim[lane_frame[k]][65 * k +: 65] & {!lane_hide[k], {64{1'b1}}} : 65'd0;
+    assign lane_word[k] = lane_frame[k] >= 0
+                          ? stim[lane_frame[k]][65 * k +: 65] & {!lane_hide[k], {64{1'b1}}} | {lane_mark[k], 64'd0} : 65'd0;
   end
 
   pjc_top dut (
@@ -581,15 +632,18 @@
   endtask
 
   // Candidate block for a lock on an unwrapped frame, or -1 if the case cannot follow that lock
+  // A SETTLE below the case's is checked from the block's first frame, M plus the case's SETTLE.
   function automatic int candidate_for(input longint lock, input int words);
     longint first;
     longint last;
+    int     reach;
+    reach = settle > case_settle ? settle : case_settle;
     first = lock - 1;
-    last = lock + settle + words + group_delay() + trim() + 2;
+    last = lock + reach + words + group_delay() + trim() + 2;
     if (first < 0 || first / wrap_frames != last / wrap_frames) return -1;
-    if (words > 0 && (settle < case_settle || settle - case_settle + words > expected_frames)) return -1;
+    if (words > 0 && reach - case_settle + words > expected_frames) return -1;
     for (int c = 0; c < candidates; c++) begin
-      if (candidate[c] == lock % wrap_frames && candidate[c] + settle + words <= frames) return c;
+      if (candidate[c] == lock % wrap_frames && candidate[c] + reach + words <= frames) return c;
     end
     return -1;
   endfunction
@@ -644,7 +698,7 @@
   task automatic wait_words(input longint lock, input int words);
     logic [31:0] status;
     longint      deadline;
-    deadline = lock + settle + words + 160;
+    deadline = lock + (settle > case_settle ? settle : case_settle) + words + 160;
     while (!u_scoreboard.done && leading_frame() < deadline) @(posedge core_clk);
     if (!u_scoreboard.done) begin
       reg_read(REG_STATUS, status);
@@ -1890,6 +1944,11 @@
     note_lock_timing(lock, 1, 0, "enable after the disable");
     check_running(0);
     disable_on_timeout(2, "disable two cycles after the time-out's edge");
+
+    lane_relink();
+    off_period_round(2);
+    disable_canceller("after the round off the period");
+    stall_after_start();
   endtask
 
   // Write ones, zeros and a pattern, then the reset value
@@ -1979,6 +2038,19 @@
     set_skew(skew, 450);
     relock_in_settle();
     clocks_stopped();
+    disable_canceller("after the clocks stopped");
+
+    // Level the lanes again, which the stop left 12 cycles apart in two halves
+    set_skew(skew, 450);
+    extra_round_in_check();
+    silent_check();
+    settle = 32;
+    reg_write(REG_SETTLE, settle);
+    stale_markers();
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    relink_wander();
+    stop_in_start();
   endtask
 
   // Lock with SETTLE above one marker round and move lane 2 two frames later: the first round after the
@@ -2015,11 +2087,9 @@
 
   // Stop every rx_clk for 2,000 cycles, 40 frames after a marker round so that no marker is left in the
   // buffers, and start lanes 4 to 7 12 cycles after lanes 0 to 3. The marker time-out restarts the
-  // sequence while the clocks are stopped, so no buffer is flushed, and the start load takes write pointers
-  // that do not move. When the clocks return, the writers resume at their old places against read pointers
-  // that have run on, and the two halves come back with latencies 20 words apart: the first window sees
-  // only half of the markers and restarts the sequence a second time. That retry flushes the buffers with
-  // the clocks running, acquires on the next round, and the canceller runs again.
+  // sequence while the clocks are stopped, and no lane starts until its write side has taken the clear and
+  // written again, so the sequencer waits in ACQUIRE without counting. The first round after the clocks
+  // return acquires with the new spread, and the canceller locks one round later.
   task automatic clocks_stopped();
     int     chosen;
     longint lock;
@@ -2033,9 +2103,9 @@
     note_lock_timing(lock, 0, 0, "lock before the stop");
     check_running(0);
 
-    // The streams stop and resume at the same frame, so the lock comes three rounds after the last marker
-    find_round(leading_frame() + 8, 3, 32, round);
-    lock = round + 3 * MARK_PERIOD;
+    // The streams stop and resume at the same frame, so the lock comes two rounds after the last marker
+    find_round(leading_frame() + 8, 2, 32, round);
+    lock = round + 2 * MARK_PERIOD;
     chosen = candidate_for(lock, 32);
     wait_leading(round + 40);
     u_scoreboard.fall_allowed = 1;
@@ -2062,22 +2132,533 @@
     reg_field(REG_ERRORS, 32'h0001_FF00, 32'h0001_FF00, "ERRORS with the clocks stopped: align_error and every lane's underflow");
     reg_expect(REG_RETRIES, 32'h1, "RETRIES after the time-out with the clocks stopped");
 
-    // The first window after the clocks return is discarded as a second retry
+    // Still waiting, and not counting, just before the clocks return
+    while (u_scoreboard.cycle < stop + STOP_CYCLES - 40) @(posedge core_clk);
+    expect_state(STATE_ACQUIRE, "at the end of the stop");
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES at the end of the stop");
+
+    // The first round with the clocks running acquires, and no error bit is set from then on
     while (u_scoreboard.cycle < stop + STOP_CYCLES + STOP_SPREAD + 8) @(posedge core_clk);
     reg_write(REG_ERRORS, 32'h0001_FFFF);
     progress("clocks running again");
-    wait_leading(round + MARK_PERIOD + 64);
+    wait_leading(round + MARK_PERIOD + 48);
+    expect_state(STATE_CHECK, "after the first round with the clocks running");
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES after the first round with the clocks running");
+    wait_words(lock, 32);
+    check_running(1);
+  endtask
+
+  // Release 1.4: relock after a stopped rx_clk
+
+  task automatic stop_lanes(input logic [LANES-1:0] lanes, input bit drop);
+    for (int k = 0; k < LANES; k++) begin
+      if (lanes[k]) begin
+        lane_drop[k] = drop;
+        lane_halt[k] = 1;
+      end
+    end
+  endtask
+
+  // Release the given lanes, each on the first edge of its own phase after core_clk edge edge_number
+  task automatic start_lanes(input logic [LANES-1:0] lanes, input longint edge_number, input string what);
+    longint now;
+    wait_edge(edge_number, what);
+    now = now_ps();
+    for (int k = 0; k < LANES; k++) begin
+      if (lanes[k]) begin
+        fork
+          automatic int lane = k;
+          automatic longint delay_ps = floor_div(now - lane_anchor_ps[k] + RX_PERIOD_PS - 1, RX_PERIOD_PS) * RX_PERIOD_PS
+                                       + lane_anchor_ps[k] - now;
+          begin
+            #(delay_ps / 1000.0);
+            lane_halt[lane] = 0;
+          end
+        join_none
+      end
+    end
+    #(RX_PERIOD_PS / 1000.0);
+  endtask
+
+  // Wait for the restart that eq_valid's fall shows, within 12 cycles of the edge on which frame `frame`
+  // left the buffers; returns the restart's edge, or -1 when eq_valid stays high
+  task automatic expect_restart_at(input longint frame, input string when, output longint restart);
+    while (u_scoreboard.running && leading_frame() < frame + 48) @(posedge core_clk);
+    restart = -1;
+    if (u_scoreboard.running) begin
+      fail($sformatf("%s: eq_valid still high 48 frames after frame %0d", when, frame));
+      return;
+    end
+    restart = u_scoreboard.fall_cycle - 2;
+    if (restart < frame + frame_base || restart > frame + frame_base + 12)
+      fail($sformatf("%s: restart on edge %0d, expected within 12 cycles of edge %0d, where frame %0d left the buffers",
+                     when, restart, frame + frame_base, frame));
+    else progress($sformatf("%s: eq_valid fell, restart on edge %0d, %0d cycles after frame %0d left the buffers",
+                            when, restart, restart - frame - frame_base, frame));
+  endtask
+
+  // Stop every rx_clk shortly after a marker round, while each lane's 32-word buffer still holds the marker
+  // word, and start them again in step 1,000 cycles later. The read pointers run on over the stale words and
+  // meet the old marker in every lane every 32 cycles. That marker is off the 256-cycle period, so the first
+  // one restarts the sequence, and no lane starts again while its clock is stopped.
+  task automatic stale_markers();
+    int          chosen;
+    longint      lock;
+    longint      round;
+    longint      stop;
+    longint      marker_edge;
+    longint      last_frame;
+    longint      first_stop;
+    longint      last_stop;
+    logic [31:0] value;
+    progress($sformatf("every rx_clk stopped %0d frames after a marker round for %0d cycles", REPLAY_STOP_FRAMES, REPLAY_STOP_CYCLES));
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "lock before the stop");
+    check_running(0);
+
+    // Stop every lane once the leading lane is 10 frames past the round; the frames resume where they stopped
+    find_round(leading_frame() + 8, 2, 32, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, 32);
+    wait_leading(round + REPLAY_STOP_FRAMES);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 32, settle - case_settle);
+    for (int k = 0; k < LANES; k++) begin
+      lane_stretch_ps[k] = REPLAY_STOP_CYCLES * RX_PERIOD_PS;
+      lane_stretch_request[k]++;
+    end
+    stop = u_scoreboard.cycle;
+    repeat (4) @(posedge core_clk);
+    first_stop = round + BUFFER_WORDS;
+    last_stop = round;
+    for (int k = 0; k < LANES; k++) begin
+      last_frame = lane_count[k] - lane_delay[k];
+      if (last_frame < first_stop) first_stop = last_frame;
+      if (last_frame > last_stop) last_stop = last_frame;
+    end
+    if (first_stop < round + 2 || last_stop > round + BUFFER_WORDS - 4)
+      fail($sformatf("lanes stopped on frames %0d to %0d, outside 2 to %0d frames after marker frame %0d",
+                     first_stop, last_stop, BUFFER_WORDS - 4, round));
+    progress($sformatf("clocks stopped %0d to %0d frames after marker frame %0d, relock expected on frame %0d",
+                       first_stop - round, last_stop - round, round, lock));
+
+    // The first replay of the stale marker restarts the sequence, well within the time-out
+    marker_edge = round + frame_base;
+    while (u_scoreboard.running && u_scoreboard.cycle < marker_edge + MARK_TIMEOUT + 64) @(posedge core_clk);
+    if (u_scoreboard.running) begin
+      reg_read(REG_STATUS, value);
+      fail($sformatf("eq_valid still high %0d cycles after the last marker left the buffers, with every rx_clk stopped; STATUS 0x%08h (%s)",
+                     u_scoreboard.cycle - marker_edge, value, state_name(value[2:0])));
+    end else if (u_scoreboard.fall_cycle - 2 < marker_edge + BUFFER_WORDS || u_scoreboard.fall_cycle - 2 > marker_edge + BUFFER_WORDS + 12)
+      fail($sformatf("restart on edge %0d, %0d cycles after the last marker left the buffers, expected %0d to %0d",
+                     u_scoreboard.fall_cycle - 2, u_scoreboard.fall_cycle - 2 - marker_edge, BUFFER_WORDS, BUFFER_WORDS + 12));
+    else progress($sformatf("eq_valid fell, restart on edge %0d, %0d cycles after the last marker left the buffers",
+                            u_scoreboard.fall_cycle - 2, u_scoreboard.fall_cycle - 2 - marker_edge));
+
+    // No lock and no count while every clock is stopped
+    for (int check = 0; check < 2; check++) begin
+      while (u_scoreboard.cycle < stop + (check == 0 ? MARK_TIMEOUT + 100 : REPLAY_STOP_CYCLES - 40)) @(posedge core_clk);
+      reg_read(REG_STATUS, value);
+      if (value[4:0] !== 5'(STATE_ACQUIRE))
+        fail($sformatf("STATUS 0x%08h (%s) %0d cycles into the stop, expected ACQUIRE, not locked, eq_valid low",
+                       value, state_name(value[2:0]), u_scoreboard.cycle - stop));
+      else progress($sformatf("STATUS 0x%08h (%s) %0d cycles into the stop", value, state_name(value[2:0]), u_scoreboard.cycle - stop));
+      reg_expect(REG_RETRIES, 32'h1, $sformatf("RETRIES %0d cycles into the stop", u_scoreboard.cycle - stop));
+    end
+    reg_field(REG_ERRORS, 32'h0001_FF00, 32'h0001_FF00, "ERRORS in the stop: align_error and every lane's underflow");
+    if (u_scoreboard.running) begin
+      disable_canceller("after the stop with the markers replayed");
+      return;
+    end
+
+    // Relock once the clocks run
+    while (u_scoreboard.cycle < stop + REPLAY_STOP_CYCLES + 8) @(posedge core_clk);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    progress("clocks running again");
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "relock after the stop");
+    check_running(1);
+    disable_canceller("after the stop with the markers replayed");
+  endtask
+
+  // ADC relink: stop every rx_clk 100 frames after a marker round, where no marker is left in the buffers,
+  // so that the time-out restarts the sequence with the clocks stopped. Every lane returns 4.6 ns (5.2
+  // cycles) after the restart's start load, on one phase and with a new spread of 14 periods, its frames
+  // resuming where they stopped. Once eq_valid is high, every rx_clk runs 2 ps slow for 888 cycles, which
+  // takes two words from every buffer, and then 2 ps fast for as long. The return time is chosen so that a
+  // buffer that no clear reached would leave its reader less than two words behind its writer, which the
+  // slow spell then overtakes.
+  task automatic relink_wander();
+    int          chosen;
+    longint      lock;
+    longint      round;
+    longint      marker_edge;
+    longint      restart;
+    longint      resume;
+    longint      deadline;
+    longint      rise;
+    int          spread [LANES];
+    logic [31:0] value;
+    spread = '{0, 14, 5, 11, 2, 9, 13, 7};
+    progress("ADC relink: every rx_clk stopped past a relock's start load, then a new spread and a wander");
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "lock before the relink");
+    check_running(0);
+
+    find_round(leading_frame() + 8, 2, expected_frames, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, expected_frames);
+    wait_leading(round + WANDER_STOP_FRAMES);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, expected_frames, settle - case_settle);
+    stop_lanes('1, 0);
+    progress($sformatf("clocks stopped %0d frames after marker frame %0d, relock expected on frame %0d", WANDER_STOP_FRAMES, round, lock));
+
+    // The time-out restarts the sequence with the clocks stopped
+    marker_edge = round + frame_base;
+    while (u_scoreboard.running && u_scoreboard.cycle < marker_edge + MARK_TIMEOUT + 64) @(posedge core_clk);
+    restart = u_scoreboard.fall_cycle - 2;
+    if (u_scoreboard.running) begin
+      fail("eq_valid still high after the clocks stopped");
+      restart = u_scoreboard.cycle;
+    end else if (restart < marker_edge + MARK_TIMEOUT || restart > marker_edge + MARK_TIMEOUT + 12)
+      fail($sformatf("restart on edge %0d, %0d cycles after the last marker left the buffers, expected %0d to %0d",
+                     restart, restart - marker_edge, MARK_TIMEOUT, MARK_TIMEOUT + 12));
+    else progress($sformatf("eq_valid fell, restart on edge %0d, %0d cycles after the last marker left the buffers",
+                            restart, restart - marker_edge));
+
+    // Frames resume where the leading lane stopped, each lane later by its spread
+    resume = leading_frame() + 1;
+    wait_edge(restart + START_LOAD_EDGE - 1, "start load of the restart");
+    #((core_rise_ps + WANDER_RETURN_PS - now_ps()) / 1000.0);
+    for (int k = 0; k < LANES; k++) begin
+      lane_delay[k] = int'(lane_count[k] + 1 - (resume - spread[k]));
+      lane_halt[k] = 0;
+    end
+    progress($sformatf("every rx_clk back %0.2f cycles after the start load, lanes 0..7 later by %0d %0d %0d %0d %0d %0d %0d %0d periods",
+                       real'(WANDER_RETURN_PS) / core_period_ps, spread[0], spread[1], spread[2], spread[3], spread[4], spread[5],
+                       spread[6], spread[7]));
+    check_restarted(1, "after the time-out with the clocks stopped");
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+
+    // Wander once eq_valid is high
+    deadline = lock + settle + 160;
+    while (!u_scoreboard.running && leading_frame() < deadline) @(posedge core_clk);
+    if (!u_scoreboard.running) begin
+      reg_read(REG_STATUS, value);
+      fail($sformatf("eq_valid did not rise by frame %0d after the relink; STATUS 0x%08h (%s)", deadline, value, state_name(value[2:0])));
+      disable_canceller("after the relink");
+      return;
+    end
+    for (int k = 0; k < LANES; k++) lane_period_offset_ps[k] = WANDER_PS;
+    progress($sformatf("eq_valid high again, every rx_clk %0d ps slow for %0d cycles", WANDER_PS, WANDER_CYCLES));
+    rise = u_scoreboard.rise_cycle;
+
+    // The case's block reaches frame M + 575, 560 valid words; the rest of both spells is checked with
+    // CTRL.correct low, where every word is 4 times the samples of its frame
+    fork
+      begin
+        reg_expect(REG_ERRORS, 32'h0, "ERRORS once eq_valid is high after the relink");
+        wait_words(lock, expected_frames);
+        check_correct_off(lock, int'(rise + 2 * WANDER_CYCLES - u_scoreboard.cycle) - CORRECT_CYCLES);
+      end
+      begin
+        repeat (WANDER_CYCLES) @(posedge core_clk);
+        for (int k = 0; k < LANES; k++) lane_period_offset_ps[k] = -WANDER_PS;
+        progress($sformatf("every rx_clk %0d ps fast for %0d cycles", WANDER_PS, WANDER_CYCLES));
+        reg_expect(REG_ERRORS, 32'h0, "ERRORS after the slow wander");
+        while (u_scoreboard.cycle < rise + 2 * WANDER_CYCLES) @(posedge core_clk);
+        for (int k = 0; k < LANES; k++) lane_period_offset_ps[k] = 0;
+        progress("every rx_clk at its own period again");
+      end
+    join
+    note_lock_timing(lock, 0, 0, "relock after the relink");
+    check_running(1);
+    disable_canceller("after the relink");
+  endtask
+
+  // An extra marker round 128 frames after the acquire round: the check must fail on a marker off the
+  // 256-cycle period and retry, and the retry acquires on the next round and locks on the one after
+  task automatic extra_round_in_check();
+    int          chosen;
+    longint      lock;
+    longint      acquire;
+    logic [31:0] value;
+    progress("extra marker round in CHECK");
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 1, ENABLE_LEAD, chosen, lock);
+    acquire = lock - 2 * MARK_PERIOD;
+    for (int k = 0; k < LANES; k++) begin
+      lane_mark_from[k] = acquire + EXTRA_ROUND_FRAMES;
+      lane_mark_to[k] = acquire + EXTRA_ROUND_FRAMES + 1;
+    end
+    wait_leading(acquire + EXTRA_ROUND_FRAMES + 48);
     reg_read(REG_STATUS, value);
     if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
-      fail($sformatf("after the first window with the clocks running: STATUS 0x%08h (%s), expected a restart from CLEAR",
-                     value, state_name(value[2:0])));
-    reg_expect(REG_RETRIES, 32'h2, "RETRIES after the first window with the clocks running");
-    reg_field(REG_ERRORS, 32'h0001_0000, 32'h0, "align_error after the missed window, which sets no error bit");
-    wait_leading(round + 2 * MARK_PERIOD + 48);
+      fail($sformatf("after the extra round: STATUS 0x%08h (%s), expected a retry from CLEAR", value, state_name(value[2:0])));
+    else progress($sformatf("after the extra round: STATUS 0x%08h (%s)", value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES after the extra round in CHECK");
+    for (int k = 0; k < LANES; k++) begin
+      lane_mark_from[k] = -1;
+      lane_mark_to[k] = -1;
+    end
+    wait_leading(lock - MARK_PERIOD + 48);
     expect_state(STATE_CHECK, "after the round that follows the retry");
     wait_words(lock, 32);
+    check_running(1);
+    disable_canceller("after the extra round");
+  endtask
+
+  // The check round hidden in every lane: 300 cycles without a marker in CHECK fail the check, and the lock
+  // comes two rounds after the hidden one
+  task automatic silent_check();
+    int          chosen;
+    longint      lock;
+    longint      acquire;
+    logic [31:0] value;
+    progress("check round hidden in every lane");
     reg_write(REG_ERRORS, 32'h0001_FFFF);
-    check_running(2);
+    enable_on_slot(32, 2, ENABLE_LEAD, chosen, lock);
+    acquire = lock - 3 * MARK_PERIOD;
+    hide_round(acquire + MARK_PERIOD);
+    wait_leading(acquire + MARK_TIMEOUT + 48);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
+      fail($sformatf("%0d frames after the acquire round: STATUS 0x%08h (%s), expected a retry from CLEAR",
+                     MARK_TIMEOUT + 48, value, state_name(value[2:0])));
+    else progress($sformatf("%0d frames after the acquire round: STATUS 0x%08h (%s)", MARK_TIMEOUT + 48, value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES after the time-out in CHECK");
+    show_markers();
+    wait_leading(lock - MARK_PERIOD + 48);
+    expect_state(STATE_CHECK, "after the round that follows the retry");
+    wait_words(lock, 32);
+    check_running(1);
+    disable_canceller("after the hidden check round");
+  endtask
+
+  // Lane 5 stops 60 frames after a marker round and returns 18 cycles after the start load of the restart
+  // that the next round's missing marker causes. Its frames of the stop are dropped, as after an ADC relink,
+  // and it returns on its own phase. Its write side sees the restart's clear only once its clock runs, and
+  // the relock must take the lane at the start load's occupancy: two rounds after the restart, with the
+  // offsets of the lanes' skews, bit-exact, and with no error bit set.
+  task automatic lane_relink();
+    int          chosen;
+    longint      lock;
+    longint      round;
+    longint      restart;
+    int          skew [LANES];
+    int          lane;
+    logic [31:0] value;
+    lane = RELINK_LANE;
+    progress($sformatf("lane %0d stopped across a restart, back %0d cycles after the restart's start load", lane, RELINK_RETURN));
+    skew = '{0, 345, 110, 780, 500, 230, 660, 400};
+    set_skew(skew, 300);
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "lock before the stop");
+    check_running(0);
+
+    find_round(leading_frame() + 200, 2, 32, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, 32);
+    wait_leading(round - MARK_PERIOD + RELINK_STOP_FRAMES);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 32, settle - case_settle);
+    stop_lanes(LANES'(1) << lane, 1);
+    progress($sformatf("lane %0d stopped %0d frames after marker frame %0d, relock expected on frame %0d",
+                       lane, RELINK_STOP_FRAMES, round - MARK_PERIOD, lock));
+    expect_restart_at(round, $sformatf("round that lane %0d missed", lane), restart);
+    if (restart < 0) begin
+      start_lanes(LANES'(1) << lane, u_scoreboard.cycle + 2, "return of the stopped lane");
+      disable_canceller("after the round that the stopped lane missed");
+      return;
+    end
+    start_lanes(LANES'(1) << lane, restart + START_LOAD_EDGE - 1 + RELINK_RETURN, "return of the stopped lane");
+    progress($sformatf("lane %0d back on edge %0d, %0d cycles after the start load", lane, u_scoreboard.cycle,
+                       u_scoreboard.cycle - (restart + START_LOAD_EDGE - 1)));
+    check_restarted(1, $sformatf("after the round that lane %0d missed", lane));
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 1, 0, "relock after the stopped lane");
+    check_running(1);
+
+    // No buffer flag may come back while the canceller runs
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    repeat (64) @(posedge core_clk);
+    reg_read(REG_ERRORS, value);
+    if (value !== 32'h0) fail($sformatf("ERRORS reads 0x%08h 64 cycles after a write of ones, with lane %0d back", value, lane));
+    else progress("no error bit 64 cycles after a write of ones");
+  endtask
+
+  // While running, an extra marker round 100 frames after a round in every lane: a round off the 256-cycle
+  // period pulses align_error, which restarts the sequence, and the relock takes the next two rounds
+  task automatic off_period_round(input int retries);
+    int     chosen;
+    longint lock;
+    longint round;
+    longint extra;
+    longint restart;
+    if (!u_scoreboard.running) begin
+      fail("the canceller is not running before the round off the period");
+      return;
+    end
+    find_round(leading_frame() + 24, 2, 32, round);
+    extra = round + OFF_PERIOD_FRAMES;
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, 32);
+    progress($sformatf("marker round on frame %0d, %0d frames after a round, relock expected on frame %0d", extra, OFF_PERIOD_FRAMES, lock));
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 32, settle - case_settle);
+    for (int k = 0; k < LANES; k++) begin
+      lane_mark_from[k] = extra;
+      lane_mark_to[k] = extra + 1;
+    end
+    expect_restart_at(extra, "round off the period", restart);
+    for (int k = 0; k < LANES; k++) begin
+      lane_mark_from[k] = -1;
+      lane_mark_to[k] = -1;
+    end
+    if (restart < 0) begin
+      disable_canceller("after the round off the period");
+      return;
+    end
+    check_restarted(retries, "after the round off the period");
+    wait_words(lock, 32);
+    note_lock_timing(lock, 1, 0, "relock after the round off the period");
+    reg_write(REG_ERRORS, 32'h0001_0000);
+    check_running(retries);
+  endtask
+
+  // Core edge of cycle 0 of the enable sequence behind the last CTRL write, which the sequencer takes on
+  // the core_clk edge after the axi_clk edge that took the write
+  function automatic longint enable_cycle();
+    return axi_to_core(u_axi.write_taken_edge);
+  endfunction
+
+  // Write ones to ERRORS once after the lock and expect no bit to come back
+  task automatic errors_stay_clear(input string when);
+    logic [31:0] value;
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    repeat (64) @(posedge core_clk);
+    reg_read(REG_ERRORS, value);
+    if (value !== 32'h0) fail($sformatf("%s: ERRORS reads 0x%08h 64 cycles after a write of ones", when, value));
+    else progress($sformatf("%s: no error bit 64 cycles after a write of ones", when));
+  endtask
+
+  // Stop every rx_clk for 40 cycles from edge 26 of a fresh enable, once every write side has written more
+  // than EB_BASE words after the clear and before the start load on edge 34. The frames of the stop are
+  // dropped, as after an ADC relink. A lane must not start at the occupancy that the stop left: the lanes
+  // start once the clocks run, and the lock on the round after is bit-exact with no error bit.
+  task automatic stop_in_start();
+    int          chosen;
+    longint      lock;
+    longint      cycle_zero;
+    longint      stop;
+    int          skew [LANES];
+    logic [31:0] value;
+    progress($sformatf("every rx_clk stopped for %0d cycles from edge %0d of an enable", START_STOP_CYCLES, START_STOP_EDGE));
+    skew = '{0, 345, 110, 780, 500, 230, 660, 400};
+    set_skew(skew, 300);
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(32, 0, LATE_LEAD, chosen, lock);
+    cycle_zero = enable_cycle();
+
+    // Stop after edge 26 and run again 40 cycles later, each lane on its own phase
+    stop = cycle_zero + START_STOP_EDGE;
+    wait_edge(stop, "stop in START");
+    stop_lanes('1, 1);
+    progress($sformatf("every rx_clk stopped after edge %0d, edge %0d of the enable", stop, START_STOP_EDGE));
+
+    // Expect no buffer flag past the start load, since a lane that has not started sets none
+    // The stop begins eight edges before the start load, which leaves every lane time to see its stopped
+    // write side first. From edge 32 on a lane can take the load and read past its writer before it does.
+    wait_edge(stop + 16, "stop in START, after the start load");
+    reg_read(REG_STATUS, value);
+    if (value[4:0] !== 5'(STATE_ACQUIRE))
+      fail($sformatf("STATUS 0x%08h (%s) with every rx_clk stopped, expected ACQUIRE, not locked", value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h0, "RETRIES with every rx_clk stopped in START");
+    reg_expect(REG_ERRORS, 32'h0, "ERRORS with every rx_clk stopped past the start load, where no lane may have started");
+    start_lanes('1, stop + START_STOP_CYCLES, "return of every rx_clk");
+    progress($sformatf("every rx_clk back after edge %0d, lock expected on frame %0d", stop + START_STOP_CYCLES, lock));
+
+    // The lock must be bit-exact, with no error bit from then on
+    wait_words(lock, 32);
+    errors_stay_clear("after the stop in START");
+    check_running(0);
+    disable_canceller("after the stop in START");
+  endtask
+
+  // Stop one lane for 5 cycles from edge 39 of a fresh enable, 5 cycles after the start load, with its frames
+  // late. The lane must start again at the start load's occupancy. Once eq_valid is high, every rx_clk runs
+  // 2 ps slow for 888 cycles, which takes two words from every buffer, so a lane left with a short lead
+  // would read past its writer. Every word is checked, bit-exact over the case's block and then with
+  // CTRL.correct low.
+  task automatic stall_after_start();
+    int          chosen;
+    longint      lock;
+    longint      cycle_zero;
+    longint      stall;
+    longint      anchor_before;
+    longint      deadline;
+    longint      rise;
+    int          skew [LANES];
+    int          lane;
+    logic [31:0] value;
+    lane = STALL_LANE;
+    progress($sformatf("lane %0d stopped for %0d cycles from edge %0d of an enable, then a wander", lane, STALL_CYCLES, STALL_EDGE));
+    skew = '{0, 345, 110, 780, 500, 230, 660, 400};
+    set_skew(skew, 300);
+    settle = 16;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    enable_on_slot(expected_frames, 0, LATE_LEAD, chosen, lock);
+    cycle_zero = enable_cycle();
+
+    // Stop the lane after edge 39 and let its frames follow late
+    stall = cycle_zero + STALL_EDGE;
+    wait_edge(stall, "stop of the lane after the start load");
+    anchor_before = lane_anchor_ps[lane];
+    stop_lanes(LANES'(1) << lane, 0);
+    start_lanes(LANES'(1) << lane, stall + STALL_CYCLES, "return of the stopped lane");
+    progress($sformatf("lane %0d stopped after edge %0d and back after edge %0d, %0d periods late", lane, stall,
+                       stall + STALL_CYCLES, (lane_anchor_ps[lane] - anchor_before) / RX_PERIOD_PS));
+
+    // Wander once eq_valid is high
+    deadline = lock + settle + 160;
+    while (!u_scoreboard.running && leading_frame() < deadline) @(posedge core_clk);
+    if (!u_scoreboard.running) begin
+      reg_read(REG_STATUS, value);
+      fail($sformatf("eq_valid did not rise by frame %0d; STATUS 0x%08h (%s)", deadline, value, state_name(value[2:0])));
+      disable_canceller("after the stopped lane");
+      return;
+    end
+    rise = u_scoreboard.rise_cycle;
+    for (int k = 0; k < LANES; k++) lane_period_offset_ps[k] = WANDER_PS;
+    progress($sformatf("eq_valid high, every rx_clk %0d ps slow for %0d cycles", WANDER_PS, WANDER_CYCLES));
+    fork
+      begin
+        reg_write(REG_ERRORS, 32'h0001_FFFF);
+        wait_words(lock, expected_frames);
+        check_correct_off(lock, int'(rise + WANDER_CYCLES + 64 - u_scoreboard.cycle) - CORRECT_CYCLES);
+      end
+      begin
+        repeat (WANDER_CYCLES) @(posedge core_clk);
+        for (int k = 0; k < LANES; k++) lane_period_offset_ps[k] = 0;
+        progress("every rx_clk at its own period again");
+      end
+    join
+    reg_expect(REG_ERRORS, 32'h0, "ERRORS after the wander");
+    check_running(0);
   endtask
 
   initial begin : main
--- a/tb/pjc_tb_lane_driver.sv
+++ b/tb/pjc_tb_lane_driver.sv
@@ -16,9 +16,15 @@
   output int     advance_done,
   input  longint hide_from,
   input  longint hide_to,
+  input  longint mark_from,
+  input  longint mark_to,
+  input  bit     halt,
+  input  bit     drop,
+  input  int     period_offset_ps,
   output logic   rx_clk,
   output int     frame,
   output bit     hide,
+  output bit     mark,
   output longint count,
   output longint anchor_ps
 );
@@ -33,6 +39,9 @@
     return longint'(now * 1000.0);
   endfunction
 
+  // Edges that a halt with drop set leaves out, added to the count at the next edge
+  longint skipped = 0;
+
   initial begin
     stretch_done = 0;
     advance_done = 0;
@@ -42,13 +51,20 @@
 
   // Run the clock, stretching one low phase or shortening several on request
   // An advance takes at most a third of each period until it is used up, so the
-  // lane runs fast for a while and then returns to its own rate.
+  // lane runs fast for a while and then returns to its own rate. A period offset is
+  // added to every low phase while it is set. A halt holds the clock low from the
+  // end of a low phase until it is released, and the next edge comes at once; with
+  // drop set the frames of the halt are left out, as after an ADC relink, else they
+  // follow late.
   initial begin
     int high_ps;
     int low_ps;
     int advance_left;
     int cut_ps;
     bit advancing;
+    longint held_from_ps;
+    longint held_ps;
+    longint left_out;
     advance_left = 0;
     advancing = 0;
     rx_clk = 0;
@@ -58,7 +74,8 @@
       high_ps = period_ps / 2;
       #(high_ps / 1000.0);
       rx_clk = 0;
-      low_ps = period_ps - high_ps;
+      low_ps = period_ps - high_ps + period_offset_ps;
+      if (count >= 0) anchor_ps += period_offset_ps;
       if (stretch_request != stretch_done) begin
         low_ps += stretch_ps;
         if (count >= 0) anchor_ps += stretch_ps;
@@ -77,19 +94,32 @@
         end
       end
       #(low_ps / 1000.0);
+      if (halt) begin
+        held_from_ps = now_ps();
+        wait (!halt);
+        held_ps = now_ps() - held_from_ps;
+        left_out = drop ? (held_ps + period_ps / 2) / period_ps : 0;
+        if (count >= 0) begin
+          anchor_ps += held_ps - left_out * period_ps;
+          skipped = left_out;
+        end
+      end
     end
   end
 
   // Count words and put the next case frame on the pins
-  // A marker is hidden while the lane's unwrapped frame lies in [hide_from, hide_to).
+  // A marker is hidden while the lane's unwrapped frame lies in [hide_from, hide_to),
+  // and one is added to every frame in [mark_from, mark_to).
   initial begin
     frame = -1;
     hide = 0;
+    mark = 0;
   end
 
   always @(posedge rx_clk) begin
     if (count >= 0) begin
-      count++;
+      count += 1 + skipped;
+      skipped = 0;
     end else if (stream) begin
       count = 0;
       anchor_ps = now_ps();
@@ -98,6 +128,7 @@
     if (count >= delay && wrap > 0) frame = int'((count - delay) % wrap);
     else frame = -1;
     hide = count >= 0 && count - delay >= hide_from && count - delay < hide_to;
+    mark = count >= 0 && count - delay >= mark_from && count - delay < mark_to;
   end
 
 endmodule
--- a/tb/pjc_tb_scoreboard.sv
+++ b/tb/pjc_tb_scoreboard.sv
@@ -61,11 +61,15 @@
   endfunction
 
   // Check the next rise of eq_valid: candidate index expected, or -1 for any
-  // A SETTLE above the case's starts the valid words further into each block, at line offset.
+  // A SETTLE above the case's starts the valid words further into each block, at line offset. A SETTLE
+  // below it gives a negative offset, and the valid words before line 0 are counted but not compared. The
+  // loop runs from the lock whatever SETTLE holds, so the words from line 0 on are the block's.
   function automatic void arm(input int candidate_index, input int words, input int offset = 0);
+    int lines;
     predicted = candidate_index;
     first_line = offset;
-    check_words = words < expect_count - offset ? words : expect_count - offset;
+    lines = offset > 0 ? expect_count - offset : expect_count;
+    check_words = (words < lines ? words : lines) + (offset < 0 ? -offset : 0);
     armed = 1;
     done = 0;
     checking = 0;
@@ -82,6 +86,10 @@
   task automatic compare(input logic [639:0] seen);
     int alive = 0;
     int last = -1;
+    if (first_line + word < 0) begin
+      word++;
+      return;
+    end
     for (int c = 0; c < candidate_count; c++) begin
       if (live[c]) begin
         last = c;
@@ -103,10 +111,11 @@
       done = 1;
       return;
     end
-    if (word == 0) begin
+    if (word == 0 || first_line + word == 0) begin
       string names = "";
       for (int c = 0; c < candidate_count; c++) if (live[c]) names = {names, $sformatf(" %0d", candidate[c])};
-      $display("[%0.3f ns] first valid word matches lock frame candidates:%s", $realtime, names);
+      if (word == 0) $display("[%0.3f ns] first valid word matches lock frame candidates:%s", $realtime, names);
+      else $display("[%0.3f ns] valid word %0d, line 0 of the blocks, matches lock frame candidates:%s", $realtime, word, names);
     end
     if (predicted >= 0 && !live[predicted]) begin
       error($sformatf("lock frame is not the predicted M=%0d (the first valid word must be frame M+SETTLE of the new lock)",
@@ -117,7 +126,10 @@
     if (word == check_words) begin
       matched = predicted;
       for (int c = candidate_count - 1; c >= 0; c--) if (live[c] && predicted < 0) matched = c;
-      $display("[%0.3f ns] %0d valid words bit-exact, lock frame M=%0d", $realtime, word, candidate[matched]);
+      if (first_line < 0)
+        $display("[%0.3f ns] %0d valid words, the last %0d bit-exact, lock frame M=%0d", $realtime, word,
+                 word + first_line, candidate[matched]);
+      else $display("[%0.3f ns] %0d valid words bit-exact, lock frame M=%0d", $realtime, word, candidate[matched]);
       checking = 0;
       done = 1;
     end
