// Deskew controller

module pjc_deskew (
  input  logic            clk,
  input  logic            rst,
  input  logic            register_reset,
  input  logic            active,
  input  logic            start_load,
  input  logic [7:0]      mark,
  output logic            load,
  output logic [7:0][4:0] offsets,
  output logic            acquired,
  output logic            lock,
  output logic            check_fail,
  output logic            align_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] TRACK = 2'd3;

  localparam logic [4:0] WINDOW_LAST = 5'd18;
  localparam logic [8:0] MARK_TIMEOUT = 9'd300;

  logic [1:0] phase;
  logic window_open;
  logic [4:0] window_count;
  logic [7:0] seen;
  logic [7:0][4:0] wait_count;
  logic [8:0] silence;

  logic any_mark;
  logic all_mark;
  logic in_window;
  logic [7:0] seen_now;
  logic all_seen;
  logic window_last;

  assign any_mark = |mark;
  assign all_mark = &mark;

  // Follow the acquisition window
  assign in_window = window_open || any_mark;
  assign seen_now = seen | mark;
  assign all_seen = &seen_now;
  assign window_last = window_open && window_count == WINDOW_LAST;

  // Step through acquisition, check and tracking
  // A lane's wait counts the cycles from its own marker to the last lane's, which is max(c) - c_k.
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      phase <= IDLE;
      window_open <= 1'b0;
      window_count <= '0;
      seen <= '0;
      wait_count <= '0;
      silence <= '0;
      load <= 1'b0;
      acquired <= 1'b0;
      lock <= 1'b0;
      check_fail <= 1'b0;
      align_error <= 1'b0;
    end else begin
      load <= 1'b0;
      acquired <= 1'b0;
      lock <= 1'b0;
      check_fail <= 1'b0;
      align_error <= 1'b0;
      case (phase)
        IDLE: begin
          if (start_load) begin
            load <= 1'b1;
            phase <= ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (window_last) begin
            window_open <= 1'b0;
            window_count <= '0;
            seen <= '0;
            wait_count <= '0;
            if (all_seen) begin
              load <= 1'b1;
              acquired <= 1'b1;
              phase <= CHECK;
            end
          end else if (in_window) begin
            window_open <= 1'b1;
            window_count <= window_open ? window_count + 5'd1 : 5'd1;
            seen <= seen_now;
            for (int k = 0; k < 8; k++) begin
              if (seen_now[k] && !all_seen) begin
                wait_count[k] <= wait_count[k] + 5'd1;
              end
            end
          end
        end
        CHECK: begin
          if (any_mark && all_mark) begin
            lock <= 1'b1;
            silence <= 9'd1;
            phase <= TRACK;
          end else if (any_mark) begin
            check_fail <= 1'b1;
            phase <= IDLE;
          end
        end
        TRACK: begin
          // Flag a round that disagrees, or 300 cycles without any marker
          if (any_mark) begin
            align_error <= !all_mark;
            silence <= 9'd1;
          end else if (silence == MARK_TIMEOUT) begin
            align_error <= 1'b1;
            silence <= 9'd1;
          end else begin
            silence <= silence + 9'd1;
          end
        end
      endcase
    end
  end

  // Keep the offsets of the last load, which the lanes read with it
  // They are read back as DESKEW0 and DESKEW1, so they follow the register reset and outlive a core reset.
  always_ff @(posedge clk) begin
    if (register_reset) begin
      offsets <= '0;
    end else if (active && phase == IDLE && start_load) begin
      offsets <= '0;
    end else if (active && phase == ACQUIRE && window_last && all_seen) begin
      offsets <= wait_count;
    end
  end

endmodule
