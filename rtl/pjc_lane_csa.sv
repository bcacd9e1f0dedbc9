// Carry-save adder tree

module pjc_lane_csa #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] operand [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Operands left after a number of full-adder levels
  function automatic int count_after(input int levels);
    int count = COUNT;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (count_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three words to two on every level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN = count_after(level);

    logic [WIDTH-1:0] word [IN];

    if (level == 0) begin : g_first
      assign word = operand;
    end else begin : g_next
      localparam int PREVIOUS = count_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].word[3*group];
        assign b = g_level[level-1].word[3*group+1];
        assign c = g_level[level-1].word[3*group+2];
        assign word[2*group] = a ^ b ^ c;
        assign word[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign word[2*PREVIOUS_GROUPS+rest] = g_level[level-1].word[3*PREVIOUS_GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].word[0];

  if (count_after(LEVELS) > 1) begin : g_carry
    assign carry = g_level[LEVELS].word[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
