// Lane elastic buffer

module pjc_lane_eb (
  input  logic        rx_gclk,
  input  logic        rx_flush,
  input  logic [63:0] adc_data,
  input  logic        adc_mark,
  input  logic        core_gclk,
  input  logic        core_flush,
  input  logic [4:0]  cfg_deskew,
  input  logic        cfg_deskew_load,
  output logic [63:0] word,
  output logic [63:0] dm_wdata,
  output logic        mark_seen,
  output logic [1:0]  eb_status
);

  localparam int DEPTH = 32;
  localparam int WIDTH = 65;
  localparam logic [5:0] EB_BASE = 6'd4;
  localparam logic [5:0] OVERFLOW_LEVEL = 6'd28;

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] buffer [DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;
  logic [5:0] write_gray_sync;
  logic [5:0] write_sync;
  logic [5:0] write_occupancy;
  logic overflow_seen;
  logic overflow;
  logic overflow_sync;
  logic [4:0] deskew_q;
  logic deskew_load_q;
  logic started;
  logic started_out;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_sync;
  logic rx_started;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] out_word;
  logic [5:0] read_occupancy;

  function automatic logic [5:0] gray_of(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] binary_of(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Capture the ADC word
  always_ff @(posedge rx_gclk) begin
    capture <= {adc_mark, adc_data};
  end

  // Write the buffer
  always_ff @(posedge rx_gclk) begin
    buffer[write_pointer[4:0]] <= capture;
  end

  assign write_pointer_next = write_pointer + 6'd1;

  // Advance the write pointer and its Gray copy
  // A clear can move several Gray bits at once. The core side ignores the pointer until the next start load.
  always_ff @(posedge rx_gclk) begin
    if (rx_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= gray_of(write_pointer_next);
    end
  end

  // Synchronize the write pointer
  pjc_sync #(.WIDTH(6)) u_write_sync (
    .clk (core_gclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_sync = binary_of(write_gray_sync);

  // Register the deskew controls
  always_ff @(posedge core_gclk) begin
    deskew_q <= cfg_deskew;
  end

  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      deskew_load_q <= 1'b0;
    end else begin
      deskew_load_q <= cfg_deskew_load;
    end
  end

  // Choose the next read pointer
  always_comb begin
    if (deskew_load_q && !started) begin
      read_pointer_next = write_sync - EB_BASE;
    end else if (deskew_load_q) begin
      read_pointer_next = read_pointer + 6'd1 - {1'b0, deskew_q};
    end else begin
      read_pointer_next = read_pointer + 6'd1;
    end
  end

  // Advance the read pointer and its Gray copy
  // Keep a one-hot copy of the read address to take the decoder off the read path.
  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
      started <= 1'b0;
      started_out <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= gray_of(read_pointer_next);
      read_select <= DEPTH'(1) << read_pointer_next[4:0];
      started <= started | deskew_load_q;
      started_out <= started;
    end
  end

  // Read the buffer
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | (buffer[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge core_gclk) begin
    out_word <= read_word;
  end

  assign word = out_word[63:0];

  // Send the word to the SRAM
  always_ff @(posedge core_gclk) begin
    dm_wdata <= out_word[63:0];
  end

  // Synchronize the read pointer and the started flag
  // Send started_out, one cycle behind the start load, so that the rx side never sees the flag before the loaded pointer.
  pjc_sync #(.WIDTH(6)) u_read_sync (
    .clk (rx_gclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  pjc_sync u_started_sync (
    .clk (rx_gclk),
    .d   (started_out),
    .q   (rx_started)
  );

  assign read_sync = binary_of(read_gray_sync);

  // Flag overflow on the write side
  // A load makes the synchronized read pointer show a mix of old and new bits for one rx_clk cycle,
  // so the flag rises only after two cycles above the level in a row.
  assign write_occupancy = write_pointer - read_sync;

  always_ff @(posedge rx_gclk) begin
    if (rx_flush) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= rx_started && (write_occupancy > OVERFLOW_LEVEL);
      overflow <= rx_started && (write_occupancy > OVERFLOW_LEVEL) && overflow_seen;
    end
  end

  // Return the overflow flag to the core side
  pjc_sync u_overflow_sync (
    .clk (core_gclk),
    .d   (overflow),
    .q   (overflow_sync)
  );

  // Report markers and occupancy
  assign read_occupancy = write_sync - read_pointer;

  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      mark_seen <= 1'b0;
      eb_status <= '0;
    end else begin
      mark_seen <= out_word[64] & started_out;
      eb_status[0] <= started && overflow_sync;
      eb_status[1] <= started && (read_occupancy == 6'd0);
    end
  end

endmodule
