// Delay-matching control

module pjc_dm_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        latch,
  input  logic [2:0]  lp_setting,
  input  logic [4:0]  trim_setting,
  input  logic [15:0] settle,
  input  logic        run,
  input  logic        lock,
  output logic [2:0]  lp_shift,
  output logic [6:0]  dm_delay,
  output logic [6:0]  write_address,
  output logic [6:0]  read_address,
  output logic        ram_enable,
  output logic        est_run,
  output logic        est_release,
  output logic        dm_valid
);

  localparam logic [6:0] BASE_DELAY = 7'd22;

  logic [2:0] lp_limited;
  logic [6:0] group_delay;
  logic [6:0] delay_sum;
  logic [15:0] settle_used;
  logic [6:0] valid_wait;
  logic [15:0] release_count;
  logic [6:0] valid_count;
  logic armed;
  logic released;

  // Derive the delay from the settings at the latch
  // G = 2 * (2**LP_SHIFT - 1) and L_EST - L_DATA = 22 cycles. With LP_SHIFT 0 to 5 and DM_TRIM -16 to 15 the
  // sum lies in 6 to 99, inside the 2 to 127 that the SRAM ports allow, so it needs no limit.
  assign lp_limited = (lp_setting > 3'd5) ? 3'd5 : lp_setting;
  assign group_delay = (7'd2 << lp_limited) - 7'd2;
  assign delay_sum = BASE_DELAY + group_delay + {{2{trim_setting[4]}}, trim_setting};

  always_ff @(posedge clk) begin
    if (rst) begin
      lp_shift <= '0;
      dm_delay <= '0;
      valid_wait <= '0;
      settle_used <= '0;
    end else if (latch) begin
      lp_shift <= lp_limited;
      dm_delay <= delay_sum;
      valid_wait <= delay_sum - 7'd2;
      settle_used <= settle;
    end
  end

  // Step both addresses together while the SRAMs run
  // The read address is set from the write address while the ports rest, which they do for all of CLEAR.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      write_address <= '0;
      read_address <= '0;
    end else if (ram_enable) begin
      ram_enable <= run;
      write_address <= write_address + 7'd1;
      read_address <= read_address + 7'd1;
    end else begin
      ram_enable <= run;
      read_address <= write_address - dm_delay;
    end
  end

  // Keep the two ports of each SRAM apart
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !ram_enable || (dm_delay >= 7'd2 && write_address - read_address == dm_delay));

  // Time the estimator and the read data from the lock
  // The lock pulse is in cycle 3 of frame M. The release follows SETTLE cycles later, and the first valid
  // read word DM_DELAY - 2 cycles after that, so that it is frame M + SETTLE in cycle D + 2.
  assign armed = lock || est_run;
  assign released = armed && release_count == 16'd0;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      release_count <= settle_used;
      valid_count <= valid_wait;
      est_run <= 1'b0;
      est_release <= 1'b0;
      dm_valid <= 1'b0;
    end else if (armed) begin
      est_run <= 1'b1;
      if (release_count != 16'd0) begin
        release_count <= release_count - 16'd1;
      end
      if (released && valid_count != 7'd0) begin
        valid_count <= valid_count - 7'd1;
      end
      if (released) begin
        est_release <= 1'b1;
      end
      if (released && valid_count == 7'd0) begin
        dm_valid <= 1'b1;
      end
    end
  end

endmodule
