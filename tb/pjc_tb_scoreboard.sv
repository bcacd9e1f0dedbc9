// Equalizer output scoreboard

`timescale 1ns/1ps

module pjc_tb_scoreboard (
  input  logic         clk,
  input  logic [7:0]   valid,
  input  logic [639:0] data,
  input  logic [34:0]  scan_out
);

  localparam int LANES = 8;
  localparam int MAX_CANDIDATES = 16;
  localparam int MAX_EXPECT = 8192;

  // Expected frames, one block of expect_count lines per candidate lock frame
  logic [643:0] expect_mem [MAX_EXPECT];
  int     expect_count = 0;
  int     candidate_count = 0;
  int     candidate [MAX_CANDIDATES];

  int     errors = 0;
  bit     judge = 0;
  longint cycle = 0;

  // Current stretch of valid words
  bit     running = 0;
  bit     fall_allowed = 0;
  longint rise_cycle = -1;
  longint fall_cycle = -1;
  int     rises = 0;
  int     word = 0;
  int     check_words = 0;
  int     predicted = -1;
  bit     armed = 0;
  bit     checking = 0;
  bit     done = 0;
  int     matched = -1;
  bit     live [MAX_CANDIDATES];

  // Throughput window
  bit     measure = 0;
  longint window_cycles = 0;
  longint window_valid = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20 && judge) $display("[%0.3f ns] ERROR scoreboard: %s", $realtime, text);
  endtask

  // Read the expected frames of a case; returns the number of lines read
  function automatic int load(input string path, input int lines_per_block);
    int read_lines;
    expect_count = lines_per_block;
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = {4'hF, 640'h0};
    $readmemh(path, expect_mem);
    read_lines = 0;
    while (read_lines < MAX_EXPECT && expect_mem[read_lines][643:640] == 4'h0) read_lines++;
    return read_lines;
  endfunction

  // Check the next rise of eq_valid: candidate index expected, or -1 for any
  function automatic void arm(input int candidate_index, input int words);
    predicted = candidate_index;
    check_words = words < expect_count ? words : expect_count;
    armed = 1;
    done = 0;
    checking = 0;
    matched = -1;
  endfunction

  function automatic string lanes_text(input logic [639:0] value);
    string text = "";
    for (int k = LANES - 1; k >= 0; k--) text = {text, $sformatf(" %020h", value[80 * k +: 80])};
    return text;
  endfunction

  // Compare one valid word with the candidates still alive
  task automatic compare(input logic [639:0] seen);
    int alive = 0;
    int last = -1;
    for (int c = 0; c < candidate_count; c++) begin
      if (live[c]) begin
        last = c;
        if (seen !== expect_mem[c * expect_count + word][639:0]) live[c] = 0;
        else alive++;
      end
    end
    if (alive == 0) begin
      int shown = predicted >= 0 ? predicted : last;
      logic [639:0] wanted = expect_mem[shown * expect_count + word][639:0];
      error($sformatf("valid word %0d matches no lock frame candidate; against line %0d of the block of M=%0d:",
                      word, word, candidate[shown]));
      $display("    lanes 7..0 expected%s", lanes_text(wanted));
      $display("    lanes 7..0 seen    %s", lanes_text(seen));
      for (int k = 0; k < LANES; k++) begin
        if (seen[80 * k +: 80] !== wanted[80 * k +: 80]) $display("    lane %0d differs", k);
      end
      checking = 0;
      done = 1;
      return;
    end
    if (word == 0) begin
      string names = "";
      for (int c = 0; c < candidate_count; c++) if (live[c]) names = {names, $sformatf(" %0d", candidate[c])};
      $display("[%0.3f ns] first valid word matches lock frame candidates:%s", $realtime, names);
    end
    if (predicted >= 0 && !live[predicted]) begin
      error($sformatf("lock frame is not the predicted M=%0d (the first valid word must be frame M+SETTLE of the new lock)",
                      candidate[predicted]));
      predicted = -1;
    end
    word++;
    if (word == check_words) begin
      matched = predicted;
      for (int c = candidate_count - 1; c >= 0; c--) if (live[c] && predicted < 0) matched = c;
      $display("[%0.3f ns] %0d valid words bit-exact, lock frame M=%0d", $realtime, word, candidate[matched]);
      checking = 0;
      done = 1;
    end
  endtask

  // Judge the port in the middle of every core cycle
  always @(negedge clk) begin
    logic v;
    cycle++;
    if (judge) begin
      v = valid[0];
      if (valid !== {LANES{1'b0}} && valid !== {LANES{1'b1}}) error($sformatf("eq_valid differs between lanes or is unknown: %b", valid));
      if (valid === {LANES{1'b0}} && data !== '0) error("eq_data is not 0 while eq_valid is low");
      if (scan_out !== '0) error($sformatf("scan_out is 0x%09h in functional mode", scan_out));

      if (v && !running) begin
        running = 1;
        rises++;
        rise_cycle = cycle;
        word = 0;
        if (!armed) error("eq_valid rises without an enable");
        checking = armed && check_words > 0;
        armed = 0;
        for (int c = 0; c < MAX_CANDIDATES; c++) live[c] = c < candidate_count;
        $display("[%0.3f ns] eq_valid rises", $realtime);
      end else if (!v && running) begin
        running = 0;
        fall_cycle = cycle;
        if (!fall_allowed) error("eq_valid falls while the canceller runs");
        fall_allowed = 0;
        if (checking) error($sformatf("eq_valid falls after %0d of %0d checked words", word, check_words));
        checking = 0;
        $display("[%0.3f ns] eq_valid falls", $realtime);
      end

      if (v && checking) compare(data);

      if (measure) begin
        window_cycles++;
        if (v) window_valid++;
      end
    end
  end

endmodule
