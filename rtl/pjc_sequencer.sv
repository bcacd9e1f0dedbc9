// Enable sequencer

module pjc_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        register_reset,
  input  logic        enable,
  input  logic        acquired,
  input  logic        lock,
  input  logic        check_fail,
  input  logic        released,
  output logic        cfg_enable,
  output logic        cfg_clear,
  output logic        latch,
  output logic        start_load,
  output logic [2:0]  state,
  output logic        locked,
  output logic [15:0] retries
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] ACQUIRE = 3'd3;
  localparam logic [2:0] CHECK = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] RUN = 3'd6;

  localparam logic [3:0] CLEAR_LAST = 4'd15;
  localparam logic [3:0] START_LAST = 4'd15;

  logic [2:0] state_next;
  logic [3:0] count;
  logic running;
  logic retry;
  logic enable_seen;

  assign running = state == START || state == ACQUIRE || state == CHECK || state == SETTLE || state == RUN;
  assign retry = state == CHECK && check_fail && enable;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (enable) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (count == CLEAR_LAST) begin
          state_next = enable ? START : OFF;
        end
      end
      START: begin
        if (count == START_LAST) begin
          state_next = ACQUIRE;
        end
      end
      ACQUIRE: begin
        if (acquired) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (lock) begin
          state_next = SETTLE;
        end else if (check_fail) begin
          state_next = CLEAR;
        end
      end
      SETTLE: begin
        if (released) begin
          state_next = RUN;
        end
      end
      RUN: begin
        state_next = RUN;
      end
      default: begin
        state_next = OFF;
      end
    endcase

    // Disable at once from any running state
    if (running && !enable) begin
      state_next = CLEAR;
    end
  end

  // Step the state and its timer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= OFF;
      count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state || (state_next != CLEAR && state_next != START)) begin
        count <= '0;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // Register the outputs from the next state
  // A retry keeps the settings of its enable, so only the other ways into CLEAR latch them.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_clear <= 1'b0;
      latch <= 1'b0;
      start_load <= 1'b0;
      locked <= 1'b0;
    end else begin
      cfg_enable <= state_next == START || state_next == ACQUIRE || state_next == CHECK
                    || state_next == SETTLE || state_next == RUN;
      cfg_clear <= state_next == CLEAR;
      latch <= state_next == CLEAR && state != CLEAR && !retry;
      start_load <= state == START && state_next == ACQUIRE;
      locked <= state_next == SETTLE || state_next == RUN;
    end
  end

  // Never run and clear at once
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cfg_enable && cfg_clear));

  // Count failed checks since the last enable
  // The count is a register of the register file, so only the register reset clears it, and a core reset
  // alone keeps it.
  always_ff @(posedge clk) begin
    if (register_reset) begin
      enable_seen <= 1'b0;
      retries <= '0;
    end else begin
      enable_seen <= enable;
      if (enable && !enable_seen) begin
        retries <= '0;
      end else if (retry && retries != 16'hFFFF) begin
        retries <= retries + 16'd1;
      end
    end
  end

endmodule
