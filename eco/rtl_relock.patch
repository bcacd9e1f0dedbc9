diff -ru a/rtl/pjc_deskew.sv b/rtl/pjc_deskew.sv
--- a/rtl/pjc_deskew.sv
+++ b/rtl/pjc_deskew.sv
@@ -22,6 +22,7 @@
   localparam logic [1:0] TRACK = 2'd3;
 
   localparam logic [4:0] WINDOW_LAST = 5'd18;
+  localparam logic [8:0] MARK_PERIOD = 9'd256;
   localparam logic [8:0] MARK_TIMEOUT = 9'd300;
 
   logic [1:0] phase;
@@ -37,6 +38,7 @@
   logic [7:0] seen_now;
   logic all_seen;
   logic window_last;
+  logic on_time;
 
   assign any_mark = |mark;
   assign all_mark = &mark;
@@ -47,6 +49,10 @@
   assign all_seen = &seen_now;
   assign window_last = window_open && window_count == WINDOW_LAST;
 
+  // Take a round only one marker period after the latest marker
+  // A lane whose rx_clk has stopped replays its buffer every 32 cycles, so a stale marker comes early.
+  assign on_time = silence == MARK_PERIOD;
+
   // Restart when a window closes without every lane's marker
   assign acquire_miss = window_last && !all_seen;
 
@@ -79,6 +85,7 @@
           end
         end
         ACQUIRE: begin
+          silence <= any_mark ? 9'd1 : silence + 9'd1;
           if (window_last) begin
             window_open <= 1'b0;
             window_count <= '0;
@@ -101,19 +108,22 @@
           end
         end
         CHECK: begin
-          if (any_mark && all_mark) begin
+          // Fail on a marker off the period, a disagreeing round, or 300 cycles without a marker
+          if (any_mark && all_mark && on_time) begin
             lock <= 1'b1;
             silence <= 9'd1;
             phase <= TRACK;
-          end else if (any_mark) begin
+          end else if (any_mark || silence == MARK_TIMEOUT) begin
             check_fail <= 1'b1;
             phase <= IDLE;
+          end else begin
+            silence <= silence + 9'd1;
           end
         end
         TRACK: begin
-          // Flag a round that disagrees, or 300 cycles without any marker
+          // Flag a round that disagrees or comes off the period, or 300 cycles without any marker
           if (any_mark) begin
-            align_error <= !all_mark;
+            align_error <= !(all_mark && on_time);
             silence <= 9'd1;
           end else if (silence == MARK_TIMEOUT) begin
             align_error <= 1'b1;
diff -ru a/rtl/pjc_lane.sv b/rtl/pjc_lane.sv
--- a/rtl/pjc_lane.sv
+++ b/rtl/pjc_lane.sv
@@ -42,6 +42,9 @@
   logic core_flush;
   logic run;
   logic rx_flush;
+  logic [5:0] write_sync;
+  logic aligned;
+  logic write_fresh;
   logic [63:0] word;
 
   // Check the derivative length
@@ -51,22 +54,26 @@
 
   // Clocks, resets and run control
   pjc_lane_ctrl u_ctrl (
-    .core_clk   (core_clk),
-    .rx_clk     (rx_clk),
-    .scan_clk   (scan_clk),
-    .core_rst_n (core_rst_n),
-    .scan_mode  (scan_mode),
-    .cfg_enable (cfg_enable),
-    .cfg_clear  (cfg_clear),
-    .core_gclk  (core_gclk),
-    .rx_gclk    (rx_gclk),
-    .core_flush (core_flush),
-    .run        (run),
-    .rx_flush   (rx_flush)
+    .core_clk    (core_clk),
+    .rx_clk      (rx_clk),
+    .scan_clk    (scan_clk),
+    .core_rst_n  (core_rst_n),
+    .scan_mode   (scan_mode),
+    .cfg_enable  (cfg_enable),
+    .cfg_clear   (cfg_clear),
+    .write_sync  (write_sync),
+    .aligned     (aligned),
+    .write_fresh (write_fresh),
+    .core_gclk   (core_gclk),
+    .rx_gclk     (rx_gclk),
+    .core_flush  (core_flush),
+    .run         (run),
+    .rx_flush    (rx_flush)
   );
 
   // Elastic buffer
   pjc_lane_eb u_eb (
+    .core_clk        (core_clk),
     .rx_gclk         (rx_gclk),
     .rx_flush        (rx_flush),
     .adc_data        (adc_data),
@@ -75,6 +82,9 @@
     .core_flush      (core_flush),
     .cfg_deskew      (cfg_deskew),
     .cfg_deskew_load (cfg_deskew_load),
+    .write_fresh     (write_fresh),
+    .write_sync      (write_sync),
+    .aligned         (aligned),
     .word            (word),
     .dm_wdata        (dm_wdata),
     .mark_seen       (mark_seen),
diff -ru a/rtl/pjc_lane_ctrl.sv b/rtl/pjc_lane_ctrl.sv
--- a/rtl/pjc_lane_ctrl.sv
+++ b/rtl/pjc_lane_ctrl.sv
@@ -8,6 +8,9 @@
   input  logic scan_mode,
   input  logic cfg_enable,
   input  logic cfg_clear,
+  input  logic [5:0] write_sync,
+  input  logic aligned,
+  output logic write_fresh,
   output logic core_gclk,
   output logic rx_gclk,
   output logic core_flush,
@@ -18,8 +21,17 @@
   logic core_rst_n_sync;
   logic [1:0] core_reset_pipe;
   logic enable_q;
+  logic clear_in;
+  logic clear_in_q;
   logic clear_q;
+  logic write_zero_q;
+  logic [1:0] write_low_q;
+  logic write_armed;
+  logic [2:0] write_hold;
+  logic write_stopped;
   logic enable_hold;
+  logic [1:0] handshake;
+  logic [1:0] handshake_next;
   logic core_gate_enable;
   logic rx_clk_muxed;
   logic rx_rst_n_sync;
@@ -28,6 +40,12 @@
   logic rx_clear;
   logic rx_gate_enable;
 
+  localparam logic [1:0] FRESH = 2'd0;
+  localparam logic [1:0] FLUSH = 2'd1;
+  localparam logic [1:0] RELEASE = 2'd2;
+  localparam logic [5:0] EB_BASE = 6'd4;
+  localparam logic [2:0] HOLD_LAST = 3'd4;
+
   // Core reset chain
   pjc_reset_sync u_core_reset_sync (
     .clk       (core_clk),
@@ -45,21 +63,97 @@
   always_ff @(posedge core_clk) begin
     if (core_reset_pipe[1]) begin
       enable_q <= 1'b0;
-      clear_q <= 1'b0;
+      clear_in <= 1'b0;
       enable_hold <= 1'b0;
     end else begin
       enable_q <= cfg_enable;
-      clear_q <= cfg_clear;
+      clear_in <= cfg_clear;
       enable_hold <= enable_q;
     end
   end
 
-  assign core_flush = core_reset_pipe[1] | clear_q;
+  // Follow the write side through each clear and reset
+  // The clear sent to the write side stays high until the write pointer reads 0 twice, so a clear also reaches
+  // a buffer whose rx_clk stops and returns only after CLEAR. The write side counts as fresh once it has
+  // written more than EB_BASE words, so that the start never reads the first word, which a gated capture
+  // register can hold from before. A fresh write side that stops is flushed the same way.
+  always_comb begin
+    handshake_next = handshake;
+    case (handshake)
+      FRESH: begin
+        if (clear_in || write_stopped) begin
+          handshake_next = FLUSH;
+        end
+      end
+      FLUSH: begin
+        if (write_sync == 6'd0 && write_zero_q) begin
+          handshake_next = RELEASE;
+        end
+      end
+      RELEASE: begin
+        if (clear_in && !clear_in_q) begin
+          handshake_next = FLUSH;
+        end else if (!clear_in && write_sync > EB_BASE) begin
+          handshake_next = FRESH;
+        end
+      end
+      default: begin
+        handshake_next = FRESH;
+      end
+    endcase
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset_pipe[1]) begin
+      handshake <= RELEASE;
+      clear_in_q <= 1'b0;
+      clear_q <= 1'b0;
+      write_zero_q <= 1'b0;
+    end else begin
+      handshake <= handshake_next;
+      clear_in_q <= clear_in;
+      clear_q <= handshake_next == FLUSH || (handshake_next == RELEASE && clear_in);
+      write_zero_q <= write_sync == 6'd0;
+    end
+  end
+
+  assign write_fresh = handshake == FRESH;
+
+  // Watch the fresh write side for a stop until the lane is aligned
+  // The synchronized pointer moves by one or two in every core cycle but one in a row, so its low two bits
+  // show every move. Four cycles without a move mean that rx_clk has stopped, so the lane flushes the write
+  // side again and starts anew once it runs. The watch starts as the write side turns fresh, or at its first
+  // move after an enable. Once aligned, the deskew controller's marker checks take over.
+  always_ff @(posedge core_clk) begin
+    if (core_reset_pipe[1]) begin
+      write_low_q <= '0;
+      write_armed <= 1'b0;
+      write_hold <= '0;
+    end else begin
+      write_low_q <= write_sync[1:0];
+      if (!enable_q || aligned) begin
+        write_armed <= 1'b0;
+        write_hold <= '0;
+      end else if (handshake != FRESH) begin
+        write_armed <= handshake_next == FRESH;
+        write_hold <= '0;
+      end else if (write_sync[1:0] != write_low_q) begin
+        write_armed <= 1'b1;
+        write_hold <= '0;
+      end else if (write_armed && write_hold != HOLD_LAST) begin
+        write_hold <= write_hold + 3'd1;
+      end
+    end
+  end
+
+  assign write_stopped = write_hold == HOLD_LAST;
+
+  assign core_flush = core_reset_pipe[1] | clear_in;
   assign run = enable_q;
 
   // Gate the core tree
   // Keep the gate open one cycle past enable so that eq_valid can fall on a running clock.
-  assign core_gate_enable = enable_q | enable_hold | clear_q | core_reset_pipe[1];
+  assign core_gate_enable = enable_q | enable_hold | clear_in | core_reset_pipe[1];
 
   pjc_clock_gate u_core_gate (
     .clk         (core_clk),
diff -ru a/rtl/pjc_lane_eb.sv b/rtl/pjc_lane_eb.sv
--- a/rtl/pjc_lane_eb.sv
+++ b/rtl/pjc_lane_eb.sv
@@ -1,6 +1,7 @@
 // Lane elastic buffer
 
 module pjc_lane_eb (
+  input  logic        core_clk,
   input  logic        rx_gclk,
   input  logic        rx_flush,
   input  logic [63:0] adc_data,
@@ -9,6 +10,9 @@
   input  logic        core_flush,
   input  logic [4:0]  cfg_deskew,
   input  logic        cfg_deskew_load,
+  input  logic        write_fresh,
+  output logic [5:0]  write_sync,
+  output logic        aligned,
   output logic [63:0] word,
   output logic [63:0] dm_wdata,
   output logic        mark_seen,
@@ -26,7 +30,6 @@
   logic [5:0] write_pointer_next;
   logic [5:0] write_gray;
   logic [5:0] write_gray_sync;
-  logic [5:0] write_sync;
   logic [5:0] write_occupancy;
   logic overflow_seen;
   logic overflow;
@@ -34,6 +37,8 @@
   logic [4:0] deskew_q;
   logic deskew_load_q;
   logic started;
+  logic start_pending;
+  logic start_now;
   logic started_out;
   logic [5:0] read_pointer;
   logic [5:0] read_pointer_next;
@@ -71,7 +76,8 @@
   assign write_pointer_next = write_pointer + 6'd1;
 
   // Advance the write pointer and its Gray copy
-  // A clear can move several Gray bits at once. The core side ignores the pointer until the next start load.
+  // A clear can move several Gray bits at once. The lane control waits for the pointer to read 0 twice, and
+  // the start load takes it only once the write side has written more than EB_BASE words after the clear.
   always_ff @(posedge rx_gclk) begin
     if (rx_flush) begin
       write_pointer <= '0;
@@ -83,8 +89,9 @@
   end
 
   // Synchronize the write pointer
+  // The lane control follows the pointer through a clear on the ungated clock, so the synchronizer runs on it.
   pjc_sync #(.WIDTH(6)) u_write_sync (
-    .clk (core_gclk),
+    .clk (core_clk),
     .d   (write_gray),
     .q   (write_gray_sync)
   );
@@ -104,11 +111,31 @@
     end
   end
 
+  // Hold the start load until the write side is fresh, and take it again after the write side stops
+  always_ff @(posedge core_gclk) begin
+    if (core_flush) begin
+      start_pending <= 1'b0;
+    end else begin
+      start_pending <= (start_pending || deskew_load_q || started) && !write_fresh && !start_now;
+    end
+  end
+
+  assign start_now = !started && (deskew_load_q || start_pending) && write_fresh;
+
+  // Note the deskew step that follows the start
+  always_ff @(posedge core_gclk) begin
+    if (core_flush) begin
+      aligned <= 1'b0;
+    end else begin
+      aligned <= aligned || (deskew_load_q && started);
+    end
+  end
+
   // Choose the next read pointer
   always_comb begin
-    if (deskew_load_q && !started) begin
+    if (start_now) begin
       read_pointer_next = write_sync - EB_BASE;
-    end else if (deskew_load_q) begin
+    end else if (deskew_load_q && started) begin
       read_pointer_next = read_pointer + 6'd1 - {1'b0, deskew_q};
     end else begin
       read_pointer_next = read_pointer + 6'd1;
@@ -128,7 +155,7 @@
       read_pointer <= read_pointer_next;
       read_gray <= gray_of(read_pointer_next);
       read_select <= DEPTH'(1) << read_pointer_next[4:0];
-      started <= started | deskew_load_q;
+      started <= (started && write_fresh) || start_now;
       started_out <= started;
     end
   end
diff -ru a/rtl/pjc_regfile.sv b/rtl/pjc_regfile.sv
--- a/rtl/pjc_regfile.sv
+++ b/rtl/pjc_regfile.sv
@@ -58,7 +58,7 @@
   localparam logic [9:0] DESKEW1_INDEX = 10'd9;
   localparam logic [9:0] RETRIES_INDEX = 10'd10;
 
-  localparam logic [31:0] ID_VALUE = 32'h504A_4311;
+  localparam logic [31:0] ID_VALUE = 32'h504A_4302;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
