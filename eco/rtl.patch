--- a/rtl/pjc_deskew.sv
+++ b/rtl/pjc_deskew.sv
@@ -12,7 +12,8 @@
   output logic            acquired,
   output logic            lock,
   output logic            check_fail,
-  output logic            align_error
+  output logic            align_error,
+  output logic            acquire_miss
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -46,6 +47,9 @@
   assign all_seen = &seen_now;
   assign window_last = window_open && window_count == WINDOW_LAST;
 
+  // Restart when a window closes without every lane's marker
+  assign acquire_miss = window_last && !all_seen;
+
   // Step through acquisition, check and tracking
   // A lane's wait counts the cycles from its own marker to the last lane's, which is max(c) - c_k.
   always_ff @(posedge clk) begin
--- a/rtl/pjc_regfile.sv
+++ b/rtl/pjc_regfile.sv
@@ -58,7 +58,7 @@
   localparam logic [9:0] DESKEW1_INDEX = 10'd9;
   localparam logic [9:0] RETRIES_INDEX = 10'd10;
 
-  localparam logic [31:0] ID_VALUE = 32'h504A_4301;
+  localparam logic [31:0] ID_VALUE = 32'h504A_4311;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
--- a/rtl/pjc_sequencer.sv
+++ b/rtl/pjc_sequencer.sv
@@ -9,6 +9,8 @@
   input  logic        lock,
   input  logic        check_fail,
   input  logic        released,
+  input  logic        align_error,
+  input  logic        acquire_miss,
   output logic        cfg_enable,
   output logic        cfg_clear,
   output logic        latch,
@@ -34,22 +36,32 @@
   logic running;
   logic retry;
   logic enable_seen;
+  logic restart;
+  logic enable_run;
+  logic bump;
+
+  // Restart from CLEAR when locked lanes disagree or time out, or when an acquisition window misses a lane
+  // The next-state logic reads enable_run in place of enable, so a restart takes the disable path; only
+  // enable_seen reads enable itself. A restart while enabled is counted and keeps the latched settings.
+  assign restart = (locked && align_error) || acquire_miss;
+  assign enable_run = enable && !restart;
+  assign bump = retry || (enable && restart);
 
   assign running = state == START || state == ACQUIRE || state == CHECK || state == SETTLE || state == RUN;
-  assign retry = state == CHECK && check_fail && enable;
+  assign retry = state == CHECK && check_fail && enable_run;
 
   // Choose the next state
   always_comb begin
     state_next = state;
     case (state)
       OFF: begin
-        if (enable) begin
+        if (enable_run) begin
           state_next = CLEAR;
         end
       end
       CLEAR: begin
         if (count == CLEAR_LAST) begin
-          state_next = enable ? START : OFF;
+          state_next = enable_run ? START : OFF;
         end
       end
       START: begin
@@ -82,8 +94,8 @@
       end
     endcase
 
-    // Disable at once from any running state
-    if (running && !enable) begin
+    // Disable at once from any running state, and restart the same way
+    if (running && !enable_run) begin
       state_next = CLEAR;
     end
   end
@@ -104,7 +116,7 @@
   end
 
   // Register the outputs from the next state
-  // A retry keeps the settings of its enable, so only the other ways into CLEAR latch them.
+  // A retry or a restart keeps the settings of its enable, so only the other ways into CLEAR latch them.
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_enable <= 1'b0;
@@ -116,7 +128,7 @@
       cfg_enable <= state_next == START || state_next == ACQUIRE || state_next == CHECK
                     || state_next == SETTLE || state_next == RUN;
       cfg_clear <= state_next == CLEAR;
-      latch <= state_next == CLEAR && state != CLEAR && !retry;
+      latch <= state_next == CLEAR && state != CLEAR && !bump;
       start_load <= state == START && state_next == ACQUIRE;
       locked <= state_next == SETTLE || state_next == RUN;
     end
@@ -125,7 +137,7 @@
   // Never run and clear at once
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cfg_enable && cfg_clear));
 
-  // Count failed checks since the last enable
+  // Count failed checks and restarts since the last enable
   // The count is a register of the register file, so only the register reset clears it, and a core reset
   // alone keeps it.
   always_ff @(posedge clk) begin
@@ -134,9 +146,9 @@
       retries <= '0;
     end else begin
       enable_seen <= enable;
-      if (enable && !enable_seen) begin
+      if (enable_run && !enable_seen) begin
         retries <= '0;
-      end else if (retry && retries != 16'hFFFF) begin
+      end else if (bump && retries != 16'hFFFF) begin
         retries <= retries + 16'd1;
       end
     end
--- a/rtl/pjc_top.sv
+++ b/rtl/pjc_top.sv
@@ -119,6 +119,7 @@
   logic lock;
   logic check_fail;
   logic align_error;
+  logic acquire_miss;
 
   logic [2:0] lp_shift;
   logic [6:0] dm_delay;
@@ -259,6 +260,8 @@
     .lock           (lock),
     .check_fail     (check_fail),
     .released       (est_release),
+    .align_error    (align_error),
+    .acquire_miss   (acquire_miss),
     .cfg_enable     (cfg_enable),
     .cfg_clear      (cfg_clear),
     .latch          (latch),
@@ -299,7 +302,8 @@
     .acquired       (acquired),
     .lock           (lock),
     .check_fail     (check_fail),
-    .align_error    (align_error)
+    .align_error    (align_error),
+    .acquire_miss   (acquire_miss)
   );
 
   // Delay matching
