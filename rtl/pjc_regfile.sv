// AXI4-Lite register file

module pjc_regfile (
  input  logic        axi_clk,
  input  logic        core_clk,
  input  logic        axi_reset,
  input  logic        axi_rst_n_sync,

  // Address bits [1:0] and the data bits above the fields are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        ctrl_enable,
  output logic        ctrl_correct,
  output logic [2:0]  lp_shift,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [4:0]  dm_trim,
  output logic [15:0] settle,

  input  logic [2:0]  state,
  input  logic        locked,
  input  logic        eq_valid,
  input  logic [6:0]  dm_delay,
  input  logic [39:0] deskew_offsets,
  input  logic [15:0] retries,
  input  logic [7:0]  overflow,
  input  logic [7:0]  underflow,
  input  logic        align_error
);

  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] CTRL_INDEX = 10'd1;
  localparam logic [9:0] LP_INDEX = 10'd2;
  localparam logic [9:0] LOOP_INDEX = 10'd3;
  localparam logic [9:0] TRIM_INDEX = 10'd4;
  localparam logic [9:0] SETTLE_INDEX = 10'd5;
  localparam logic [9:0] STATUS_INDEX = 10'd6;
  localparam logic [9:0] ERRORS_INDEX = 10'd7;
  localparam logic [9:0] DESKEW0_INDEX = 10'd8;
  localparam logic [9:0] DESKEW1_INDEX = 10'd9;
  localparam logic [9:0] RETRIES_INDEX = 10'd10;

  localparam logic [31:0] ID_VALUE = 32'h504A_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [9:0] write_index;
  logic write_ready;
  logic write_valid;
  logic write_fire;
  logic write_mapped;
  logic [16:0] clear_request;
  logic [16:0] clear_mask;
  logic clear_pulse;
  logic clear_seen;
  logic clear_once;
  logic [16:0] errors;

  logic [9:0] read_index;
  logic read_ready;
  logic read_valid;
  logic read_fire;
  logic read_mapped;
  logic [31:0] read_value;

  // Take a write only when both channels are valid
  // The ready is registered, so it rises one cycle after both valids and both channels complete together.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_valid;
    end
  end

  // Drop the handshakes at the port as soon as the reset is asserted
  // The synchronous reset reaches the logic two edges later, and it clears whatever was taken in between.
  assign s_axi_awready = write_ready && axi_rst_n_sync;
  assign s_axi_wready = write_ready && axi_rst_n_sync;
  assign write_fire = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_index = s_axi_awaddr[11:2];
  assign write_mapped = write_index <= RETRIES_INDEX;

  // Update the writable registers byte by byte
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      ctrl_enable <= 1'b0;
      ctrl_correct <= 1'b1;
      lp_shift <= 3'd3;
      kp <= 5'd4;
      ki <= 5'd10;
      dm_trim <= 5'd0;
      settle <= 16'h0200;
    end else if (write_fire) begin
      if (write_index == CTRL_INDEX && s_axi_wstrb[0]) begin
        ctrl_enable <= s_axi_wdata[0];
        ctrl_correct <= s_axi_wdata[1];
      end
      if (write_index == LP_INDEX && s_axi_wstrb[0]) begin
        lp_shift <= s_axi_wdata[2:0];
      end
      if (write_index == LOOP_INDEX && s_axi_wstrb[0]) begin
        kp <= s_axi_wdata[4:0];
      end
      if (write_index == LOOP_INDEX && s_axi_wstrb[1]) begin
        ki <= s_axi_wdata[12:8];
      end
      if (write_index == TRIM_INDEX && s_axi_wstrb[0]) begin
        dm_trim <= s_axi_wdata[4:0];
      end
      if (write_index == SETTLE_INDEX && s_axi_wstrb[0]) begin
        settle[7:0] <= s_axi_wdata[7:0];
      end
      if (write_index == SETTLE_INDEX && s_axi_wstrb[1]) begin
        settle[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // Answer the write
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      write_valid <= 1'b1;
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      write_valid <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_valid && axi_rst_n_sync;

  // Pass a clear of ERRORS for one axi cycle
  assign clear_request[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : 8'h00;
  assign clear_request[15:8] = s_axi_wstrb[1] ? s_axi_wdata[15:8] : 8'h00;
  assign clear_request[16] = s_axi_wstrb[2] && s_axi_wdata[16];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      clear_pulse <= 1'b0;
      clear_mask <= '0;
    end else begin
      clear_pulse <= write_fire && write_index == ERRORS_INDEX;
      clear_mask <= clear_request;
    end
  end

  // Hold the error bits on the core clock, so that no one-cycle event is missed
  // The clear pulse spans two core cycles and acts only in the first, so an event in either cycle stays set.
  always_ff @(posedge core_clk) begin
    if (axi_reset) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_pulse;
    end
  end

  assign clear_once = clear_pulse && !clear_seen;

  always_ff @(posedge core_clk) begin
    if (axi_reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~(clear_once ? clear_mask : 17'h0)) | {align_error, underflow, overflow};
    end
  end

  // Take a read when no response is pending
  assign read_ready = !read_valid && !axi_reset;
  assign read_fire = read_ready && s_axi_arvalid;
  assign s_axi_arready = read_ready && axi_rst_n_sync;
  assign read_index = s_axi_araddr[11:2];
  assign read_mapped = read_index <= RETRIES_INDEX;

  // Select the read word
  always_comb begin
    read_value = '0;
    case (read_index)
      ID_INDEX: read_value = ID_VALUE;
      CTRL_INDEX: read_value[1:0] = {ctrl_correct, ctrl_enable};
      LP_INDEX: read_value[2:0] = lp_shift;
      LOOP_INDEX: read_value[12:0] = {ki, 3'b000, kp};
      TRIM_INDEX: read_value[4:0] = dm_trim;
      SETTLE_INDEX: read_value[15:0] = settle;
      STATUS_INDEX: read_value[14:0] = {dm_delay, 3'b000, eq_valid, locked, state};
      ERRORS_INDEX: read_value[16:0] = errors;
      DESKEW0_INDEX: read_value = {3'b000, deskew_offsets[19:15], 3'b000, deskew_offsets[14:10],
                                   3'b000, deskew_offsets[9:5], 3'b000, deskew_offsets[4:0]};
      DESKEW1_INDEX: read_value = {3'b000, deskew_offsets[39:35], 3'b000, deskew_offsets[34:30],
                                   3'b000, deskew_offsets[29:25], 3'b000, deskew_offsets[24:20]};
      RETRIES_INDEX: read_value[15:0] = retries;
      default: read_value = '0;
    endcase
  end

  // Answer the read
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_valid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      read_valid <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_valid && axi_rst_n_sync;

  // Take nothing while a response is pending
  assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0) !(write_fire && write_valid));
  assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0) !(read_fire && read_valid));

endmodule
