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
  logic [4:0] deskew_q;
  logic deskew_load_q;
  logic started;
  logic started_out;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] out_word;
  logic [5:0] occupancy;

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
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Synchronize the write pointer
  pjc_sync #(.WIDTH(6)) u_write_sync (
    .clk (core_gclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_sync[i] = ^(write_gray_sync >> i);
    end
  end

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

  // Advance the read pointer
  // Keep a one-hot copy of the read address to take the decoder off the read path.
  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      started <= 1'b0;
      started_out <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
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

  // Report markers and occupancy
  assign occupancy = write_sync - read_pointer;

  always_ff @(posedge core_gclk) begin
    if (core_flush) begin
      mark_seen <= 1'b0;
      eb_status <= '0;
    end else begin
      mark_seen <= out_word[64] & started_out;
      eb_status[0] <= started && (occupancy > OVERFLOW_LEVEL);
      eb_status[1] <= started && (occupancy == 6'd0);
    end
  end

endmodule
