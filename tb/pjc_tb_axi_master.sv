// AXI4-Lite master

`timescale 1ns/1ps

module pjc_tb_axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  int          core_period_ps,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int  DRIVE_PS = 100;
  localparam int  BLACKOUT_CYCLES = 4;
  localparam int  TIMEOUT_CYCLES = 32;
  localparam int  RESET_ACT_CYCLES = 3;
  localparam logic [11:0] LAST_REGISTER = 12'h028;

  int     errors = 0;
  bit     judge = 0;
  longint edges = 0;
  longint last_edge_ps = 0;
  int     since_release = 0;
  int     since_assert = 0;
  bit     blackout = 1;
  bit     write_open = 0;
  bit     read_open = 0;
  longint write_taken_edge = -1;
  longint read_taken_edge = -1;
  int     write_taken_after_release = 0;
  int     last_write_wait = 0;
  int     read_taken_after_release = 0;
  event   sampled;

  // Cycles that bready and rready stay low once a response is due
  int     response_hold = 0;

  // Requests of the bench, served by one process per channel; posting a request and waiting for the
  // finish event keeps each call short, because the simulator inlines a task at every call
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strb = '0;
  bit          write_hold = 0;
  int          write_request = 0;
  int          write_served = 0;
  logic [1:0]  write_resp = '0;
  bit          write_done = 0;
  event        write_finished;
  logic [11:0] read_addr = '0;
  bit          read_hold = 0;
  int          read_request = 0;
  int          read_served = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;
  bit          read_done = 0;
  event        read_finished;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  // Copy the time into a variable first, because this simulator scales $realtime in an expression to whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr[11:2] <= LAST_REGISTER[11:2];
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 20 && judge) $display("[%0.3f ns] ERROR axi: %s", $realtime, text);
  endtask

  // Count edges since the reset last changed
  always @(posedge clk) begin
    edges++;
    last_edge_ps = now_ps();
    if (!rst_n) begin
      since_release = 0;
      if (since_assert < 1000) since_assert++;
    end else begin
      since_assert = 0;
      if (since_release < 1000) since_release++;
    end
  end

  // Sample the port just before each edge and judge what that edge will take
  always @(posedge clk) begin
    #((3 * core_period_ps) / 2000.0);
    blackout = !rst_n || since_release < BLACKOUT_CYCLES;
    if (judge) begin
      if ((rst_n || since_assert >= RESET_ACT_CYCLES) && $isunknown({awready, wready, bvalid, arready, rvalid}))
        error($sformatf("unknown handshake output: awready %b wready %b bvalid %b arready %b rvalid %b",
                        awready, wready, bvalid, arready, rvalid));
      if (blackout && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))) begin
        error($sformatf("a transfer is taken during reset or the %0d cycles after it (awready %b wready %b arready %b)",
                        BLACKOUT_CYCLES, awready, wready, arready));
      end
      if (rst_n) begin
        if (bvalid && !write_open) error("bvalid without a write");
        if (rvalid && !read_open) error("rvalid without a read");
      end else if (since_assert >= RESET_ACT_CYCLES) begin
        if (bvalid || rvalid) error("a response is pending during reset");
      end
    end
    -> sampled;
  end

  // Move to the next drive point unless already there
  task automatic align();
    if (now_ps() != last_edge_ps + DRIVE_PS) begin
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
    end
  endtask

  task automatic idle(input int cycles);
    align();
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
    end
  endtask

  // Serve the requests and check the responses against the register map
  initial forever begin
    wait (write_request != write_served);
    serve_write(write_addr, write_data, write_strb, write_hold, write_resp, write_done);
    if (!write_done) begin
      if (rst_n) error($sformatf("write 0x%08h to 0x%03h did not complete", write_data, write_addr));
    end else if (write_resp !== (mapped(write_addr) ? 2'b00 : 2'b10)) begin
      error($sformatf("write to 0x%03h answers %b", write_addr, write_resp));
    end
    write_served = write_request;
    -> write_finished;
  end

  initial forever begin
    wait (read_request != read_served);
    serve_read(read_addr, read_hold, read_data, read_resp, read_done);
    if (!read_done) begin
      if (rst_n) error($sformatf("read of 0x%03h did not complete", read_addr));
    end else if (read_resp !== (mapped(read_addr) ? 2'b00 : 2'b10)) begin
      error($sformatf("read of 0x%03h answers %b", read_addr, read_resp));
    end else if (!mapped(read_addr) && read_data !== 32'h0) begin
      error($sformatf("read of unmapped 0x%03h returns 0x%08h", read_addr, read_data));
    end
    read_served = read_request;
    -> read_finished;
  end

  // Write one register; with hold_in_reset the request stays up through a reset
  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input bit hold_in_reset, output logic [1:0] resp, output bit done);
    int  waited;
    bit  taken;
    bit  seen;
    resp = 2'b00;
    done = 0;
    align();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1;
    wvalid = 1;

    // Wait for the address and data to be taken
    waited = 0;
    taken = 0;
    forever begin
      @(sampled);
      if (!rst_n && !hold_in_reset) break;
      if (awready !== wready) error($sformatf("awready %b and wready %b differ for write 0x%03h", awready, wready, addr));
      taken = awready && wready;
      if (taken) begin
        last_write_wait = waited;
        write_taken_edge = edges + 1;
        write_taken_after_release = since_release + 1;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("write 0x%03h not taken in %0d cycles", addr, TIMEOUT_CYCLES));
        break;
      end
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
      if (taken) break;
    end
    awvalid = 0;
    wvalid = 0;
    if (!taken) begin
      align();
      return;
    end

    // Take the response, which must follow in the next cycle and wait for bready
    write_open = 1;
    bready = response_hold == 0;
    waited = 0;
    seen = 0;
    forever begin
      @(sampled);
      if (!rst_n) break;
      if (seen && !bvalid) begin
        error($sformatf("write 0x%03h response withdrawn before bready", addr));
        break;
      end
      if (bvalid) begin
        if (seen && bresp !== resp) error($sformatf("write 0x%03h bresp changed from %b to %b before bready", addr, resp, bresp));
        resp = bresp;
        seen = 1;
        if (bready) begin
          done = 1;
          break;
        end
      end else if (waited == 0) begin
        error($sformatf("write 0x%03h response is not in the cycle after the write was taken", addr));
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("write 0x%03h has no response", addr));
        break;
      end
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
      if (waited >= response_hold) bready = 1;
    end
    @(posedge clk);
    #(DRIVE_PS / 1000.0);
    bready = 0;
    write_open = 0;
  endtask

  // Read one register
  task automatic serve_read(input logic [11:0] addr, input bit hold_in_reset,
                            output logic [31:0] data, output logic [1:0] resp, output bit done);
    int  waited;
    bit  taken;
    bit  late;
    bit  seen;
    data = '0;
    resp = 2'b00;
    done = 0;
    align();
    araddr = addr;
    arvalid = 1;

    // Wait for the address to be taken
    waited = 0;
    taken = 0;
    late = 0;
    forever begin
      @(sampled);
      if (!rst_n && !hold_in_reset) break;
      taken = arready;
      if (!taken && !blackout && !read_open && !late) begin
        error($sformatf("read 0x%03h offered with no response pending is not taken", addr));
        late = 1;
      end
      if (taken) begin
        read_taken_edge = edges + 1;
        read_taken_after_release = since_release + 1;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("read 0x%03h not taken in %0d cycles", addr, TIMEOUT_CYCLES));
        break;
      end
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
      if (taken) break;
    end
    arvalid = 0;
    if (!taken) begin
      align();
      return;
    end

    // Take the data, which must follow in the next cycle and wait for rready
    read_open = 1;
    rready = response_hold == 0;
    waited = 0;
    seen = 0;
    forever begin
      @(sampled);
      if (!rst_n) break;
      if (seen && !rvalid) begin
        error($sformatf("read 0x%03h data withdrawn before rready", addr));
        break;
      end
      if (rvalid) begin
        if (seen && (rdata !== data || rresp !== resp))
          error($sformatf("read 0x%03h data changed from 0x%08h/%b to 0x%08h/%b before rready", addr, data, resp, rdata, rresp));
        data = rdata;
        resp = rresp;
        seen = 1;
        if (rready) begin
          done = 1;
          break;
        end
      end else if (waited == 0) begin
        error($sformatf("read 0x%03h data is not in the cycle after the read was taken", addr));
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("read 0x%03h has no data", addr));
        break;
      end
      @(posedge clk);
      #(DRIVE_PS / 1000.0);
      if (waited >= response_hold) rready = 1;
    end
    @(posedge clk);
    #(DRIVE_PS / 1000.0);
    rready = 0;
    read_open = 0;
  endtask

endmodule
