--- a/tb/pjc_tb.sv
+++ b/tb/pjc_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_DESKEW0 = 12'h020;
   localparam logic [11:0] REG_DESKEW1 = 12'h024;
   localparam logic [11:0] REG_RETRIES = 12'h028;
-  localparam logic [31:0] ID_VALUE    = 32'h504A4301;
+  localparam logic [31:0] ID_VALUE    = 32'h504A4311;
 
   // Sequencer states in STATUS
   localparam int STATE_OFF = 0;
@@ -41,6 +41,15 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int AXI_RESET_CYCLES = 8;
 
+  // Cycles without a marker before align_error, and the cycles from the buffer output register of a
+  // frame to its eq_data register beyond DM_DELAY (D + 10 in the specification's schedule)
+  localparam int MARK_TIMEOUT = 300;
+  localparam int OUTPUT_STAGES = 10;
+
+  // A relink stops every rx_clk this long, and half of the lanes start this much later
+  localparam int STOP_CYCLES = 2000;
+  localparam int STOP_SPREAD = 12;
+
   // Bound the core cycles from a disable or reset to eq_valid low, which pass through the
   // sequencer, the reset synchronizers and the lane's port registers
   localparam int FALL_CYCLES = 8;
@@ -76,6 +85,7 @@
   int           expected_frames = 0;
   int           candidates = 0;
   int           settle = 0;
+  int           case_settle = 0;
   logic [31:0]  lp_value = '0;
   logic [31:0]  loop_value = '0;
   logic [31:0]  trim_value = '0;
@@ -110,6 +120,15 @@
   longint lane_anchor_ps [LANES];
   logic [64:0] lane_word [LANES];
 
+  // Frame timing on core_clk edges, numbered as the scoreboard counts its cycles: frame f sits in the
+  // buffer output registers after edge f + frame_base. timeout_edges is the time-out's restart edge
+  // counted from that edge of the last marker frame.
+  longint frame_base = 0;
+  bit     frame_base_known = 0;
+  longint timeout_edges = -1;
+  longint axi_edge_count = 0;
+  longint axi_edge_core = 0;
+
   // Design ports
   logic [11:0]  s_axi_awaddr;
   logic         s_axi_awvalid;
@@ -348,6 +367,7 @@
     expected_frames = params[1][31:0];
     candidates = params[2][31:0];
     settle = params[3][31:0];
+    case_settle = settle;
     lp_value = params[4][31:0];
     loop_value = params[5][31:0];
     trim_value = params[6][31:0];
@@ -567,6 +587,7 @@
     first = lock - 1;
     last = lock + settle + words + group_delay() + trim() + 2;
     if (first < 0 || first / wrap_frames != last / wrap_frames) return -1;
+    if (words > 0 && (settle < case_settle || settle - case_settle + words > expected_frames)) return -1;
     for (int c = 0; c < candidates; c++) begin
       if (candidate[c] == lock % wrap_frames && candidate[c] + settle + words <= frames) return c;
     end
@@ -610,7 +631,7 @@
       end
     end
     wait_leading(marker - lead);
-    u_scoreboard.arm(chosen, words);
+    u_scoreboard.arm(chosen, words, words > 0 ? settle - case_settle : 0);
     reg_write(REG_CTRL, ctrl_value);
     if (words > 0)
       progress($sformatf("enabled before marker frame %0d, lock expected on frame %0d (case frame %0d)",
@@ -792,6 +813,178 @@
     reg_write(REG_CTRL, ctrl_value);
   endtask
 
+  // Relock after an alignment error
+
+  // Count the axi_clk edges on the core_clk edge numbers, so that an AXI transfer can be placed on a core cycle
+  always @(posedge axi_clk) begin
+    axi_edge_count++;
+    axi_edge_core = u_scoreboard.cycle + 1;
+  end
+
+  function automatic bit is_axi_edge(input longint edge_number);
+    return ((edge_number - axi_edge_core) % 2) == 0;
+  endfunction
+
+  function automatic longint axi_to_core(input longint axi_edge);
+    return axi_edge_core - 2 * (axi_edge_count - axi_edge);
+  endfunction
+
+  function automatic longint modulo_two(input longint value);
+    return ((value % 2) + 2) % 2;
+  endfunction
+
+  // Return 0.1 ns after a core_clk edge, the drive point of the AXI master when the edge is an axi_clk edge
+  task automatic wait_edge(input longint target, input string what);
+    if (u_scoreboard.cycle + 1 > target) begin
+      fail($sformatf("%s: edge %0d has passed (now %0d)", what, target, u_scoreboard.cycle));
+      return;
+    end
+    forever begin
+      @(posedge core_clk);
+      if (u_scoreboard.cycle + 1 >= target) break;
+    end
+    #(0.1);
+  endtask
+
+  // Note where the frames leave the buffers, from the first valid word of a lock: frame M + SETTLE is in
+  // eq_data after edge rise_cycle, D + 10 cycles after it left the buffer output registers. With the lanes
+  // unmoved, every lock must put the frames on the same edges, moved by the step that the bench made.
+  task automatic note_lock_timing(input longint lock, input bit compare, input int step, input string when);
+    longint base;
+    base = u_scoreboard.rise_cycle - (lock + settle + dm_delay() + OUTPUT_STAGES);
+    if (compare && frame_base_known && base != frame_base + step)
+      fail($sformatf("%s: frame %0d left the buffers on edge %0d, expected %0d", when, lock, lock + base, lock + frame_base + step));
+    frame_base = base;
+    frame_base_known = 1;
+  endtask
+
+  // First marker round from a frame on whose lock some rounds later the case can check words
+  task automatic find_round(input longint after, input int rounds, input int words, output longint round);
+    int tries;
+    round = (after + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD;
+    tries = 0;
+    while (words > 0 && candidate_for(round + rounds * MARK_PERIOD, words) < 0) begin
+      round += MARK_PERIOD;
+      tries++;
+      if (tries > 64) begin
+        fail("no marker round fits the case");
+        finish_run();
+      end
+    end
+  endtask
+
+  // Enable before a marker so that the lock follows one round later, and a relock some rounds after that
+  // lock falls on a frame whose words the case can check. Nothing is armed, since eq_valid must not rise
+  // before the relock.
+  task automatic enable_for_relock(input int rounds, input int words, output longint lock, output int chosen);
+    longint marker;
+    find_round(leading_frame() + ENABLE_LEAD, 1 + rounds, words, marker);
+    lock = marker + MARK_PERIOD;
+    chosen = words > 0 ? candidate_for(lock + rounds * MARK_PERIOD, words) : -1;
+    wait_leading(marker - ENABLE_LEAD);
+    reg_write(REG_CTRL, ctrl_value);
+    progress($sformatf("enabled before marker frame %0d, lock expected on frame %0d", marker, lock));
+  endtask
+
+  task automatic hide_round(input longint round);
+    for (int k = 0; k < LANES; k++) begin
+      lane_hide_from[k] = round;
+      lane_hide_to[k] = round + 1;
+    end
+  endtask
+
+  task automatic show_markers();
+    for (int k = 0; k < LANES; k++) begin
+      lane_hide_from[k] = -1;
+      lane_hide_to[k] = -1;
+    end
+  endtask
+
+  // Move every lane one rx_clk period later, which moves the frames one core cycle at the next start load
+  task automatic shift_lanes(input string why);
+    progress({"every lane moved one rx_clk period later, ", why});
+    for (int k = 0; k < LANES; k++) begin
+      lane_stretch_ps[k] = RX_PERIOD_PS;
+      lane_stretch_request[k]++;
+    end
+    for (int k = 0; k < LANES; k++) begin
+      while (lane_stretch_done[k] != lane_stretch_request[k]) @(posedge core_clk);
+    end
+  endtask
+
+  // After a restart, before the relock: the sequencer has left SETTLE and RUN, align_error is set and
+  // RETRIES has counted the restart
+  task automatic check_restarted(input int retries, input string when);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[3] !== 1'b0 || status[4] !== 1'b0 || status[2:0] === 3'(STATE_SETTLE) || status[2:0] === 3'(STATE_RUN)
+        || status[2:0] === 3'(STATE_OFF))
+      fail($sformatf("%s: STATUS 0x%08h (%s), expected a restart from CLEAR", when, status, state_name(status[2:0])));
+    else progress($sformatf("%s: restarted, STATUS 0x%08h (%s)", when, status, state_name(status[2:0])));
+    reg_field(REG_ERRORS, 32'h0001_0000, 32'h0001_0000, {"align_error ", when});
+    reg_expect(REG_RETRIES, retries, {"RETRIES ", when});
+  endtask
+
+  // Hide one round of markers in every lane while running. The time-out restarts the sequence as a retry,
+  // eq_valid falls, and the restart locks two rounds later with the settings of the enable, whatever LP,
+  // TRIM and SETTLE hold by then when rewrite is set. eq_valid falls two cycles after cfg_enable, so its
+  // fall gives the restart's edge, which is kept. With parity 0 or 1 every lane is moved one period
+  // before the relock's start load when the next time-out's restart would fall on the other parity.
+  task automatic relock_on_timeout(input int words, input int retries, input bit rewrite, input int parity,
+                                   input string when, output longint lock);
+    longint round;
+    longint restart;
+    longint edges;
+    int     chosen;
+    int     step;
+    find_round(leading_frame() + 24, 2, words, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, words);
+    progress($sformatf("%s: markers of frame %0d hidden in every lane, relock expected on frame %0d", when, round, lock));
+    if (rewrite) begin
+      reg_write(REG_LP, 32'h0);
+      reg_write(REG_TRIM, 32'h5);
+      reg_write(REG_SETTLE, settle + 40);
+      progress("LP, TRIM and SETTLE written with other values, which the retry must not take");
+    end
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    reg_expect(REG_ERRORS, 32'h0, {"ERRORS before the missing markers ", when});
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, words, settle - case_settle);
+    hide_round(round);
+    while (u_scoreboard.running && leading_frame() < round + MARK_TIMEOUT + 64) @(posedge core_clk);
+    if (u_scoreboard.running) begin
+      fail($sformatf("%s: eq_valid still high %0d frames after the missing markers", when, MARK_TIMEOUT + 64));
+      return;
+    end
+    restart = u_scoreboard.fall_cycle - 2;
+    edges = restart - (round - MARK_PERIOD + frame_base);
+    if (edges < MARK_TIMEOUT || edges > MARK_TIMEOUT + 12)
+      fail($sformatf("%s: restart on edge %0d, %0d cycles after the last marker left the buffers, expected %0d to %0d",
+                     when, restart, edges, MARK_TIMEOUT, MARK_TIMEOUT + 12));
+    else
+      progress($sformatf("%s: eq_valid fell, restart on edge %0d, %0d cycles after the last marker left the buffers",
+                         when, restart, edges));
+    timeout_edges = edges;
+    step = 0;
+    if (parity >= 0 && modulo_two(frame_base + timeout_edges) != parity) begin
+      shift_lanes("so that the next time-out restarts on the other parity");
+      step = 1;
+    end
+    check_restarted(retries, when);
+
+    // The restart's start load clears the offsets until the next acquisition
+    wait_state(STATE_ACQUIRE, 64, when);
+    reg_expect(REG_DESKEW0, 32'h0, {"DESKEW0 in ACQUIRE of the relock ", when});
+    reg_expect(REG_DESKEW1, 32'h0, {"DESKEW1 in ACQUIRE of the relock ", when});
+    wait_leading(round + 24);
+    show_markers();
+    wait_words(lock, words);
+    note_lock_timing(lock, 1, step, when);
+    reg_write(REG_ERRORS, 32'h0001_0000);
+    check_running(retries);
+  endtask
+
   // Runs
 
   task automatic run_data(input bit workload);
@@ -986,7 +1179,180 @@
 
     // Follow the restart to lock and check the data again
     wait_words(lock, 128);
+    note_lock_timing(lock, 0, 0, "restart after core_rst_n");
     check_running(0);
+
+    // A marker time-out while running gives the restart's edge; the relock then puts the next one on
+    // an edge that is not an axi_clk edge
+    relock_on_timeout(32, 1, 0, modulo_two(axi_edge_core + 1), "time-out in RUN", lock);
+    core_reset_on_timeout();
+    settle_step_on_timeout();
+  endtask
+
+  // Assert core_rst_n so that the sequencer's synchronous reset acts on the edge on which a marker time-out
+  // restarts the sequence. The reset synchronizer's output falls at once, and the two plain flops behind it
+  // pass it to the logic on the third core_clk edge after the pin. The reset is outermost, so STATUS read on
+  // the next axi_clk edge shows OFF where the restart alone shows CLEAR. align_error must be set, which a
+  // reset one edge earlier would prevent, and the restart is counted. The register file keeps its values,
+  // so the sequence starts again after the release and locks two rounds after the hidden one.
+  task automatic core_reset_on_timeout();
+    longint      round;
+    longint      restart;
+    longint      pin;
+    longint      lock;
+    int          chosen;
+    logic [31:0] status;
+    logic [1:0]  read_resp;
+    bit          read_done;
+    find_round(leading_frame() + 40, 2, 128, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, 128);
+    restart = round - MARK_PERIOD + frame_base + timeout_edges;
+    pin = restart - 3;
+    if (!is_axi_edge(restart + 1)) begin
+      fail($sformatf("the time-out restart on edge %0d is an axi_clk edge, so STATUS cannot be read right after it", restart));
+      return;
+    end
+    progress($sformatf("markers of frame %0d hidden, time-out restart expected on edge %0d, core_rst_n falls after edge %0d",
+                       round, restart, pin));
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 128);
+    hide_round(round);
+    fork
+      begin
+        wait_edge(pin, "core_rst_n on the time-out");
+        core_rst_n = 0;
+        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+        #(0.1);
+        core_rst_n = 1;
+      end
+      begin
+        wait_edge(restart - 1, "STATUS read on the time-out");
+        axi_read(REG_STATUS, 0, status, read_resp, read_done);
+      end
+    join
+    if (axi_to_core(u_axi.read_taken_edge) != restart + 1)
+      fail($sformatf("STATUS read taken on edge %0d, planned %0d", axi_to_core(u_axi.read_taken_edge), restart + 1));
+    if (!read_done || status[3:0] !== 4'(STATE_OFF))
+      fail($sformatf("STATUS 0x%08h on the edge after the reset met the time-out, expected OFF and not locked", status));
+    else progress($sformatf("STATUS 0x%08h on edge %0d: the reset is outermost", status, restart));
+    if (u_scoreboard.running) fail("eq_valid high after core_rst_n");
+    else if (u_scoreboard.fall_cycle - pin > FALL_CYCLES)
+      fail($sformatf("eq_valid fell %0d cycles after core_rst_n, allowed %0d", u_scoreboard.fall_cycle - pin, FALL_CYCLES));
+    reg_field(REG_ERRORS, 32'h0001_0000, 32'h0001_0000, "align_error after the reset on the time-out");
+    reg_expect(REG_RETRIES, 32'h2, "RETRIES after the reset on the time-out");
+    reg_field(REG_CTRL, 32'h3, ctrl_value, "CTRL kept through core_rst_n");
+    reg_expect(REG_LP, lp_value, "LP kept through core_rst_n");
+    reg_expect(REG_TRIM, trim_value, "TRIM kept through core_rst_n");
+    reg_expect(REG_SETTLE, settle, "SETTLE kept through core_rst_n");
+    wait_leading(round + 24);
+    show_markers();
+    progress($sformatf("restart after core_rst_n, lock expected on frame %0d", lock));
+    wait_words(lock, 128);
+    note_lock_timing(lock, 1, 0, "restart after the reset on the time-out");
+    reg_write(REG_ERRORS, 32'h0001_0000);
+    check_running(2);
+  endtask
+
+  // One enable with SETTLE at a given value and the first marker round after the lock hidden, so that the
+  // time-out restarts the sequence while it is in SETTLE or RUN. STATUS is read on an edge counted from the
+  // lock frame and its state returned. With relock set, the restart must lock two rounds after the hidden
+  // round with the same SETTLE and check 32 words.
+  task automatic settle_try(input int value, input longint read_offset, input bit relock, output int state);
+    int          chosen;
+    longint      lock;
+    longint      read_edge;
+    longint      relock_frame;
+    int          rises;
+    logic [31:0] status;
+    settle = value;
+    reg_write(REG_SETTLE, settle);
+    rises = u_scoreboard.rises;
+    enable_for_relock(3, relock ? 32 : 0, lock, chosen);
+    relock_frame = lock + 3 * MARK_PERIOD;
+    read_edge = lock + frame_base + read_offset;
+    hide_round(lock + MARK_PERIOD);
+    wait_edge(read_edge - 2, "STATUS read in SETTLE");
+    reg_read(REG_STATUS, status);
+    if (axi_to_core(u_axi.read_taken_edge) != read_edge)
+      fail($sformatf("SETTLE %0d: STATUS read taken on edge %0d, planned %0d", value, axi_to_core(u_axi.read_taken_edge), read_edge));
+    state = int'(status[2:0]);
+    progress($sformatf("SETTLE %0d: lock on frame %0d, STATUS shows %s on edge %0d (%0d after the lock frame)",
+                       value, lock, state_name(status[2:0]), read_edge, read_offset));
+    if (relock) u_scoreboard.arm(chosen, 32, settle - case_settle);
+    wait_leading(lock + MARK_PERIOD + 48);
+    if (u_scoreboard.rises != rises) fail($sformatf("SETTLE %0d: eq_valid rose before the time-out", value));
+    check_restarted(1, $sformatf("after the time-out with SETTLE %0d", value));
+    show_markers();
+    if (relock) begin
+      progress($sformatf("SETTLE %0d: relock expected on frame %0d", value, relock_frame));
+      wait_words(relock_frame, 32);
+      note_lock_timing(relock_frame, 1, 0, "relock after the time-out in SETTLE");
+      reg_write(REG_ERRORS, 32'h0001_0000);
+      check_running(1);
+    end
+    disable_canceller($sformatf("after SETTLE %0d", value));
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+  endtask
+
+  // Find the SETTLE whose step from SETTLE to RUN falls on the edge of a time-out's restart. The restart
+  // comes timeout_edges after the lock frame leaves the buffers. STATUS is read on that edge, or on the edge
+  // before when that is no axi_clk edge, and shows the state before it. One more frame of SETTLE moves the
+  // step one edge later, and the specification puts the step within the 30 cycles that frame M + SETTLE
+  // takes to be estimated, so the smallest SETTLE that still shows SETTLE there steps exactly on the read
+  // edge. The SETTLE that steps on the restart's edge is then run again and must restart and relock.
+  task automatic settle_step_on_timeout();
+    longint restart_offset;
+    longint read_offset;
+    int     low;
+    int     high;
+    int     middle;
+    int     found;
+    int     coincident;
+    int     state;
+    int     seen [int];
+    restart_offset = timeout_edges;
+    read_offset = is_axi_edge(frame_base + restart_offset) ? restart_offset : restart_offset - 1;
+    progress($sformatf("step from SETTLE to RUN on a time-out: restart %0d edges after the lock frame, STATUS read on edge %0d",
+                       restart_offset, read_offset));
+    disable_canceller("before the SETTLE search");
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    low = int'(read_offset) - 30;
+    high = int'(read_offset);
+    while (low < high) begin
+      middle = (low + high) / 2;
+      settle_try(middle, read_offset, 0, state);
+      seen[middle] = state;
+      if (state == STATE_RUN) low = middle + 1;
+      else if (state == STATE_SETTLE) high = middle;
+      else begin
+        fail($sformatf("SETTLE %0d: STATUS shows %s before the time-out, expected SETTLE or RUN", middle, state_name(state)));
+        return;
+      end
+    end
+    found = low;
+    for (int value = found - 1; value <= found; value++) begin
+      if (!seen.exists(value)) begin
+        settle_try(value, read_offset, 0, state);
+        seen[value] = state;
+      end
+    end
+    if (seen[found] != STATE_SETTLE || seen[found - 1] != STATE_RUN) begin
+      fail($sformatf("no step from SETTLE to RUN within the 30 cycles of the estimate (SETTLE %0d shows %s, %0d shows %s)",
+                     found - 1, state_name(seen[found - 1]), found, state_name(seen[found])));
+      return;
+    end
+    coincident = found + int'(restart_offset - read_offset);
+    progress($sformatf("SETTLE %0d steps to RUN on edge %0d after the lock frame, so SETTLE %0d steps on the restart's edge %0d",
+                       found, read_offset, coincident, restart_offset));
+
+    // On the restart's edge the step loses: STATUS on the next axi_clk edge shows CLEAR, not RUN
+    settle_try(coincident, read_offset + 2, 1, state);
+    if (state != STATE_CLEAR)
+      fail($sformatf("SETTLE %0d: STATUS shows %s right after the time-out's edge, expected CLEAR", coincident, state_name(state)));
+    settle = case_settle;
+    reg_write(REG_SETTLE, settle);
   endtask
 
   task automatic run_axi_reset();
@@ -1043,6 +1409,45 @@
     enable_on_slot(128, 0, ENABLE_LEAD, chosen, lock);
     wait_words(lock, 128);
     check_running(0);
+    register_reset_in_relock();
+  endtask
+
+  // Let a marker time-out restart the sequence and reset the register file while the relock is in CHECK:
+  // CTRL.enable falls with the other registers, so the relock ends in OFF with RETRIES, ERRORS and the
+  // DESKEW offsets cleared, and eq_valid stays low until a new enable locks
+  task automatic register_reset_in_relock();
+    int     chosen;
+    longint lock;
+    longint round;
+    int     rises;
+    progress("register reset in the middle of a relock");
+    find_round(leading_frame() + 24, 0, 0, round);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    u_scoreboard.fall_allowed = 1;
+    hide_round(round);
+    wait_leading(round + 64);
+    if (u_scoreboard.running) fail("eq_valid still high after the missing markers");
+    show_markers();
+    check_restarted(1, "after the time-out");
+    wait_leading(round + MARK_PERIOD + 48);
+    expect_state(STATE_CHECK, "relock after the time-out");
+    rises = u_scoreboard.rises;
+    progress($sformatf("axi_rst_n alone for %0d cycles in CHECK of the relock", AXI_RESET_CYCLES));
+    u_axi.align();
+    axi_rst_n = 0;
+    u_axi.idle(AXI_RESET_CYCLES);
+    axi_rst_n = 1;
+    u_axi.idle(5);
+    wait_state(STATE_OFF, 400, "after axi_rst_n in the relock");
+    check_reset_values(1, 32'h1F);
+    wait_leading(round + 2 * MARK_PERIOD + settle + 64);
+    expect_state(STATE_OFF, "where the relock would have run");
+    if (u_scoreboard.rises != rises) fail("eq_valid rose after axi_rst_n in the relock");
+    progress("enable after the register reset");
+    configure();
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    check_running(0);
   endtask
 
   // Registers after reset, SETTLE excepted where a write followed
@@ -1215,28 +1620,53 @@
     reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0, $sformatf("ERRORS cleared with lane %0d back in step", k));
   endtask
 
-  // Hide every lane's marker for one round while running: align_error must be set within
-  // 300 cycles of the missing marker, and the next good round must leave it clear
-  task automatic check_missing_markers();
+  // Hide one round of markers and write CTRL.enable to 0 so that the sequencer takes it late edges after
+  // the edge on which the time-out restarts the sequence. The write is taken on an axi_clk edge, and the
+  // sequencer takes CTRL.enable on the next core_clk edge. TRIM is written first, which only a disable
+  // that enters CLEAR latches. On the same edge the disable wins: no retry, TRIM latched, align_error set.
+  // Later, the restart comes first and the disable ends CLEAR in OFF: one retry, TRIM not latched.
+  task automatic disable_on_timeout(input int late, input string when);
     longint round;
-    round = (leading_frame() + 24 + MARK_PERIOD - 1) / MARK_PERIOD * MARK_PERIOD;
-    progress($sformatf("markers of frame %0d hidden in every lane", round));
+    longint restart;
+    longint offer;
+    longint taken;
+    logic [31:0] status;
+    int     wait_cycles;
+    int     latched_delay;
+    find_round(leading_frame() + 40, 0, 0, round);
+    restart = round - MARK_PERIOD + frame_base + timeout_edges;
     reg_write(REG_ERRORS, 32'h0001_FFFF);
-    reg_expect(REG_ERRORS, 32'h0, "ERRORS before the missing markers");
-    for (int k = 0; k < LANES; k++) begin
-      lane_hide_from[k] = round;
-      lane_hide_to[k] = round + 1;
-    end
-    wait_leading(round + 300 + 40);
-    reg_expect(REG_ERRORS, 32'h0001_0000, "ERRORS 300 cycles after the missing markers");
-    reg_write(REG_ERRORS, 32'h0001_0000);
-    wait_leading(round + 2 * MARK_PERIOD + 48);
-    reg_expect(REG_ERRORS, 32'h0, "ERRORS after the next round of markers");
-    if (!u_scoreboard.running) fail("eq_valid fell after the missing markers");
-    for (int k = 0; k < LANES; k++) begin
-      lane_hide_from[k] = -1;
-      lane_hide_to[k] = -1;
+    reg_write(REG_TRIM, 32'h3);
+    wait_cycles = u_axi.last_write_wait;
+    offer = restart + late - 1 - 2 * (1 + wait_cycles);
+    if (!is_axi_edge(offer)) begin
+      fail($sformatf("%s: the disable cannot be taken on edge %0d, which is not an axi_clk edge", when, offer + 2 * (1 + wait_cycles)));
+      return;
     end
+    progress($sformatf("%s: markers of frame %0d hidden, time-out restart expected on edge %0d, disable offered after edge %0d",
+                       when, round, restart, offer));
+    u_scoreboard.fall_allowed = 1;
+    hide_round(round);
+    wait_edge(offer, when);
+    reg_write(REG_CTRL, ctrl_value & ~32'h1);
+    taken = axi_to_core(u_axi.write_taken_edge);
+    if (taken != offer + 2 * (1 + wait_cycles))
+      fail($sformatf("%s: disable taken on edge %0d, planned %0d", when, taken, offer + 2 * (1 + wait_cycles)));
+    else progress($sformatf("%s: disable taken on edge %0d, reaches the sequencer on edge %0d", when, taken, taken + 1));
+    while (u_scoreboard.running && u_scoreboard.cycle < restart + 2 * FALL_CYCLES) @(posedge core_clk);
+    if (u_scoreboard.running) fail($sformatf("%s: eq_valid still high on edge %0d", when, u_scoreboard.cycle));
+    else if (u_scoreboard.fall_cycle != restart + 2)
+      fail($sformatf("%s: eq_valid fell on edge %0d, expected %0d", when, u_scoreboard.fall_cycle, restart + 2));
+    wait_state(STATE_OFF, 400, when);
+    latched_delay = late == 0 ? L_EST + group_delay() - L_DATA + 3 : dm_delay();
+    reg_field(REG_STATUS, 32'h7F1F, 32'(latched_delay) << 8, {"STATUS after the ", when});
+    reg_field(REG_ERRORS, 32'h0001_0000, 32'h0001_0000, {"align_error after the ", when});
+    reg_expect(REG_RETRIES, late == 0 ? 0 : 1, {"RETRIES after the ", when});
+    progress($sformatf("%s: OFF, DM_DELAY %0d, RETRIES %0d", when, latched_delay, late == 0 ? 0 : 1));
+    wait_leading(round + 24);
+    show_markers();
+    reg_write(REG_TRIM, trim_value);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
   endtask
 
   task automatic run_regs();
@@ -1249,6 +1679,7 @@
     bit          write_done;
     logic [11:0] unmapped [4] = '{12'h02C, 12'h040, 12'h800, 12'hFFC};
     longint      round;
+    int          step;
     power_on();
 
     progress("reset values");
@@ -1370,6 +1801,7 @@
     reg_write(REG_LP, 32'h0);
     reg_write(REG_SETTLE, settle + 40);
     wait_words(lock, 16);
+    note_lock_timing(lock, 0, 0, "first lock");
     check_running(0);
     configure();
 
@@ -1382,19 +1814,32 @@
     progress("CTRL.correct low while running");
     check_correct_off(lock, 32);
 
-    check_missing_markers();
+    // A marker time-out while running restarts the sequence with the settings of the enable
+    relock_on_timeout(32, 1, 1, -1, "time-out in RUN", lock);
+    configure();
 
+    // Start each lane right after a marker round, so that no round passes while it runs behind
     progress("buffer flags of every lane");
-    for (int k = 0; k < LANES; k++) check_lane_flags(k);
+    for (int k = 0; k < LANES; k++) begin
+      round = (leading_frame() / MARK_PERIOD + 1) * MARK_PERIOD;
+      wait_leading(round + 40);
+      check_lane_flags(k);
+    end
     reg_write(REG_ERRORS, 32'h0001_FFFF);
 
-    // Stall lane 3, whose read pointer then passes the write pointer; its late marker
-    // raises align_error at the next marker round
-    progress("lane 3 stalled for 12 cycles");
+    // Stall lane 3 60 frames after a marker round, so that the stale words it then reads hold no
+    // marker. Its read pointer passes the write pointer, its marker misses the next round, and that
+    // round restarts the sequence as a second retry, which locks two rounds later.
+    find_round(leading_frame() + 200, 2, 32, round);
+    lock = round + 2 * MARK_PERIOD;
+    chosen = candidate_for(lock, 32);
+    wait_leading(round - MARK_PERIOD + 60);
+    progress($sformatf("lane 3 stalled for 12 cycles, relock expected on frame %0d", lock));
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 32);
     lane_stretch_ps[3] = 12 * RX_PERIOD_PS;
     lane_stretch_request[3]++;
     while (lane_stretch_done[3] != lane_stretch_request[3]) @(posedge core_clk);
-    round = (leading_frame() / MARK_PERIOD + 1) * MARK_PERIOD;
     repeat (12 + 24) @(posedge core_clk);
     reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0808, "ERRORS after the stall of lane 3");
     reg_write(REG_ERRORS, 32'h0000_0800);
@@ -1404,21 +1849,47 @@
     reg_write(REG_ERRORS, 32'h0);
     reg_field(REG_ERRORS, 32'h0000_FFFF, 32'h0000_0008, "ERRORS after a write of 0");
     wait_leading(round + 48);
+    if (u_scoreboard.running) fail($sformatf("eq_valid still high after marker round %0d, which lane 3 missed", round));
+    else if (u_scoreboard.fall_cycle < round + frame_base || u_scoreboard.fall_cycle > round + frame_base + 12)
+      fail($sformatf("eq_valid fell on edge %0d, expected within 12 cycles of edge %0d, where the round left the buffers",
+                     u_scoreboard.fall_cycle, round + frame_base));
     reg_expect(REG_ERRORS, 32'h0001_0008, "ERRORS after the marker round");
+    check_restarted(2, "after the round that lane 3 missed");
     reg_write(REG_ERRORS, 32'h0001_0000);
     reg_expect(REG_ERRORS, 32'h0000_0008, "ERRORS after clearing align_error");
-    if (!u_scoreboard.running) fail("eq_valid fell after the buffer errors");
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "relock with lane 3 behind");
+    reg_write(REG_ERRORS, 32'h0000_0008);
+    check_running(2);
 
     progress("disable while running");
     disable_canceller("disable while running");
     reg_write(REG_ERRORS, 32'h0001_FFFF);
     reg_expect(REG_ERRORS, 32'h0, "ERRORS cleared while disabled");
+
+    // Put the next time-out's restart on an edge that is not an axi_clk edge, so that a disable written
+    // on an axi_clk edge reaches the sequencer on it
+    step = 0;
+    if (modulo_two(frame_base + timeout_edges) != modulo_two(axi_edge_core + 1)) begin
+      shift_lanes("so that a disable can meet the next time-out");
+      step = 1;
+    end
     repeat (1000) @(posedge core_clk);
 
     progress("enable again after 1000 cycles");
     enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
     wait_words(lock, 32);
+    note_lock_timing(lock, 1, step, "enable after 1000 cycles");
+    check_running(0);
+
+    disable_on_timeout(0, "disable on the time-out's edge");
+
+    progress("enable again for a disable two cycles after the time-out");
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 1, 0, "enable after the disable");
     check_running(0);
+    disable_on_timeout(2, "disable two cycles after the time-out's edge");
   endtask
 
   // Write ones, zeros and a pattern, then the reset value
@@ -1448,6 +1919,7 @@
     longint lock;
     int     skew [LANES];
     int     period;
+    logic [31:0] value;
     period = RX_PERIOD_PS;
     power_on();
     configure();
@@ -1461,15 +1933,22 @@
     skew = '{16 * period, 5 * period + 300, 11 * period + 150, 2 * period + 700, 9 * period + 50, 14 * period + 500, 7 * period + 820, 0};
     deskew_point(skew, 600, 32);
 
-    // Hide lane 6's marker in the first round, which must be discarded, so the lock comes a round later
+    // Hide lane 6's marker in the first round. The window that closes without it restarts the sequence
+    // from CLEAR as a retry, which acquires on the next round, so the lock comes a round later.
     progress("lane 6 marker missing in the first acquire round");
     enable_on_slot(32, 1, ENABLE_LEAD, chosen, lock);
     lane_hide_from[6] = lock - 2 * MARK_PERIOD;
     lane_hide_to[6] = lock - 2 * MARK_PERIOD + 1;
+    wait_leading(lock - 2 * MARK_PERIOD + 48);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
+      fail($sformatf("after the window without lane 6: STATUS 0x%08h (%s), expected a restart from CLEAR", value, state_name(value[2:0])));
+    else progress($sformatf("after the window without lane 6: STATUS 0x%08h (%s)", value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES after the window without lane 6");
     wait_leading(lock - MARK_PERIOD + 48);
-    expect_state(STATE_CHECK, "after the round without lane 6");
+    expect_state(STATE_CHECK, "after the next round");
     wait_words(lock, 32);
-    check_running(0);
+    check_running(1);
     lane_hide_from[6] = -1;
     lane_hide_to[6] = -1;
     disable_canceller("after the discarded round");
@@ -1493,6 +1972,112 @@
     configure();
     reg_write(REG_CTRL, ctrl_value);
     reg_expect(REG_RETRIES, 32'h0, "RETRIES after a new enable");
+    disable_canceller("after RETRIES");
+
+    // Bring the lanes within 4 cycles of each other, so that a later spread of 12 still deskews
+    skew = '{0, 2 * period, period + 300, 3 * period, period + 600, 200, 2 * period + 450, 3 * period + 100};
+    set_skew(skew, 450);
+    relock_in_settle();
+    clocks_stopped();
+  endtask
+
+  // Lock with SETTLE above one marker round and move lane 2 two frames later: the first round after the
+  // lock disagrees while the sequencer is in SETTLE, which restarts it as a retry. The relock keeps the
+  // SETTLE of the enable, and eq_valid rises only after it.
+  task automatic relock_in_settle();
+    longint lock;
+    longint relock;
+    int     relock_chosen;
+    int     rises;
+    progress("lane 2 moved two frames in SETTLE");
+    settle = case_settle + 336;
+    reg_write(REG_SETTLE, settle);
+    rises = u_scoreboard.rises;
+    enable_for_relock(3, 32, lock, relock_chosen);
+    relock = lock + 3 * MARK_PERIOD;
+    wait_leading(lock + 48);
+    expect_state(STATE_SETTLE, "after the lock with a long SETTLE");
+    u_scoreboard.arm(relock_chosen, 32, settle - case_settle);
+    lane_delay[2] += 2;
+    progress($sformatf("lane 2 two frames later, relock expected on frame %0d", relock));
+    wait_leading(lock + MARK_PERIOD + 48);
+    if (u_scoreboard.rises != rises) fail("eq_valid rose before the round that lane 2 missed");
+    check_restarted(1, "after the round that lane 2 missed in SETTLE");
+    wait_words(relock, 32);
+    reg_write(REG_ERRORS, 32'h0001_0000);
+    check_running(1);
+    disable_canceller("after the relock in SETTLE");
+    lane_delay[2] -= 2;
+    settle = case_settle;
+    reg_write(REG_SETTLE, settle);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+  endtask
+
+  // Stop every rx_clk for 2,000 cycles, 40 frames after a marker round so that no marker is left in the
+  // buffers, and start lanes 4 to 7 12 cycles after lanes 0 to 3. The marker time-out restarts the
+  // sequence while the clocks are stopped, so no buffer is flushed, and the start load takes write pointers
+  // that do not move. When the clocks return, the writers resume at their old places against read pointers
+  // that have run on, and the two halves come back with latencies 20 words apart: the first window sees
+  // only half of the markers and restarts the sequence a second time. That retry flushes the buffers with
+  // the clocks running, acquires on the next round, and the canceller runs again.
+  task automatic clocks_stopped();
+    int     chosen;
+    longint lock;
+    longint round;
+    longint stop;
+    longint marker_edge;
+    logic [31:0] value;
+    progress("every rx_clk stopped for 2000 cycles across a relock");
+    enable_on_slot(32, 0, ENABLE_LEAD, chosen, lock);
+    wait_words(lock, 32);
+    note_lock_timing(lock, 0, 0, "lock before the stop");
+    check_running(0);
+
+    // The streams stop and resume at the same frame, so the lock comes three rounds after the last marker
+    find_round(leading_frame() + 8, 3, 32, round);
+    lock = round + 3 * MARK_PERIOD;
+    chosen = candidate_for(lock, 32);
+    wait_leading(round + 40);
+    u_scoreboard.fall_allowed = 1;
+    u_scoreboard.arm(chosen, 32);
+    for (int k = 0; k < LANES; k++) begin
+      lane_stretch_ps[k] = (STOP_CYCLES + (k < 4 ? 0 : STOP_SPREAD)) * RX_PERIOD_PS;
+      lane_stretch_request[k]++;
+    end
+    stop = u_scoreboard.cycle;
+    progress($sformatf("clocks stopped after marker frame %0d, lanes 4 to 7 start %0d cycles after lanes 0 to 3, relock expected on frame %0d",
+                       round, STOP_SPREAD, lock));
+
+    // The time-out restarts the sequence with the clocks stopped
+    marker_edge = round + frame_base;
+    while (u_scoreboard.running && u_scoreboard.cycle < marker_edge + MARK_TIMEOUT + 64) @(posedge core_clk);
+    if (u_scoreboard.running) fail("eq_valid still high after the clocks stopped");
+    else if (u_scoreboard.fall_cycle < marker_edge + MARK_TIMEOUT || u_scoreboard.fall_cycle > marker_edge + MARK_TIMEOUT + 14)
+      fail($sformatf("eq_valid fell on edge %0d, %0d cycles after the last marker left the buffers, expected %0d to %0d",
+                     u_scoreboard.fall_cycle, u_scoreboard.fall_cycle - marker_edge, MARK_TIMEOUT + 2, MARK_TIMEOUT + 14));
+    else progress($sformatf("eq_valid fell %0d cycles after the last marker left the buffers", u_scoreboard.fall_cycle - marker_edge));
+    repeat (100) @(posedge core_clk);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_ACQUIRE)) fail($sformatf("STATUS 0x%08h (%s) with the clocks stopped, expected ACQUIRE", value, state_name(value[2:0])));
+    reg_field(REG_ERRORS, 32'h0001_FF00, 32'h0001_FF00, "ERRORS with the clocks stopped: align_error and every lane's underflow");
+    reg_expect(REG_RETRIES, 32'h1, "RETRIES after the time-out with the clocks stopped");
+
+    // The first window after the clocks return is discarded as a second retry
+    while (u_scoreboard.cycle < stop + STOP_CYCLES + STOP_SPREAD + 8) @(posedge core_clk);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    progress("clocks running again");
+    wait_leading(round + MARK_PERIOD + 64);
+    reg_read(REG_STATUS, value);
+    if (value[2:0] !== 3'(STATE_CLEAR) && value[2:0] !== 3'(STATE_START) && value[2:0] !== 3'(STATE_ACQUIRE))
+      fail($sformatf("after the first window with the clocks running: STATUS 0x%08h (%s), expected a restart from CLEAR",
+                     value, state_name(value[2:0])));
+    reg_expect(REG_RETRIES, 32'h2, "RETRIES after the first window with the clocks running");
+    reg_field(REG_ERRORS, 32'h0001_0000, 32'h0, "align_error after the missed window, which sets no error bit");
+    wait_leading(round + 2 * MARK_PERIOD + 48);
+    expect_state(STATE_CHECK, "after the round that follows the retry");
+    wait_words(lock, 32);
+    reg_write(REG_ERRORS, 32'h0001_FFFF);
+    check_running(2);
   endtask
 
   initial begin : main
--- a/tb/pjc_tb_scoreboard.sv
+++ b/tb/pjc_tb_scoreboard.sv
@@ -32,6 +32,7 @@
   int     word = 0;
   int     check_words = 0;
   int     predicted = -1;
+  int     first_line = 0;
   bit     armed = 0;
   bit     checking = 0;
   bit     done = 0;
@@ -60,9 +61,11 @@
   endfunction
 
   // Check the next rise of eq_valid: candidate index expected, or -1 for any
-  function automatic void arm(input int candidate_index, input int words);
+  // A SETTLE above the case's starts the valid words further into each block, at line offset.
+  function automatic void arm(input int candidate_index, input int words, input int offset = 0);
     predicted = candidate_index;
-    check_words = words < expect_count ? words : expect_count;
+    first_line = offset;
+    check_words = words < expect_count - offset ? words : expect_count - offset;
     armed = 1;
     done = 0;
     checking = 0;
@@ -82,15 +85,15 @@
     for (int c = 0; c < candidate_count; c++) begin
       if (live[c]) begin
         last = c;
-        if (seen !== expect_mem[c * expect_count + word][639:0]) live[c] = 0;
+        if (seen !== expect_mem[c * expect_count + first_line + word][639:0]) live[c] = 0;
         else alive++;
       end
     end
     if (alive == 0) begin
       int shown = predicted >= 0 ? predicted : last;
-      logic [639:0] wanted = expect_mem[shown * expect_count + word][639:0];
+      logic [639:0] wanted = expect_mem[shown * expect_count + first_line + word][639:0];
       error($sformatf("valid word %0d matches no lock frame candidate; against line %0d of the block of M=%0d:",
-                      word, word, candidate[shown]));
+                      word, first_line + word, candidate[shown]));
       $display("    lanes 7..0 expected%s", lanes_text(wanted));
       $display("    lanes 7..0 seen    %s", lanes_text(seen));
       for (int k = 0; k < LANES; k++) begin
