// Top root clock gates while idle

`timescale 1ns/1ps

module pjc_tb_gates;

  localparam int GATES = 18;
  localparam int MIN_CYCLES = 256;

  string names [GATES];
  int    cycles [GATES];
  int    open_cycles [GATES];
  int    edges [GATES];
  int    first_cycles [GATES];
  int    first_open [GATES];
  int    first_edges [GATES];
  int    spells = 0;

  // Watch one gate at its cell pins, so that a fault on either side of the wrapper shows
  `define PJC_TB_WATCH(index, gate) \
    pjc_tb_gate_watch u_watch``index ( \
      .clk         (pjc_tb.dut.gate.u_icg.CLK), \
      .enable      (pjc_tb.dut.gate.u_icg.ENA), \
      .gclk        (pjc_tb.dut.gate.u_icg.GCLK), \
      .quiet       (pjc_tb.gates_quiet), \
      .cycles      (cycles[index]), \
      .open_cycles (open_cycles[index]), \
      .edges       (edges[index]) \
    ); \
    initial names[index] = `"gate`";

  // Estimator and SRAM clocks
  `PJC_TB_WATCH(0, u_est_gate)
  `PJC_TB_WATCH(1, u_ram_gate)

  // Lane core trees
  `PJC_TB_WATCH(2, u_lane0.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(3, u_lane1.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(4, u_lane2.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(5, u_lane3.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(6, u_lane4.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(7, u_lane5.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(8, u_lane6.u_ctrl.u_core_gate)
  `PJC_TB_WATCH(9, u_lane7.u_ctrl.u_core_gate)

  // Lane receive trees
  `PJC_TB_WATCH(10, u_lane0.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(11, u_lane1.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(12, u_lane2.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(13, u_lane3.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(14, u_lane4.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(15, u_lane5.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(16, u_lane6.u_ctrl.u_rx_gate)
  `PJC_TB_WATCH(17, u_lane7.u_ctrl.u_rx_gate)

  `undef PJC_TB_WATCH

  // Note the counts at the start of each spell
  always @(posedge pjc_tb.gates_quiet) begin
    first_cycles = cycles;
    first_open = open_cycles;
    first_edges = edges;
  end

  // Judge every gate at the end of each spell
  always @(negedge pjc_tb.gates_quiet) begin
    int least;
    int faults;
    int spell_cycles;
    int spell_open;
    int spell_edges;
    spells++;
    least = -1;
    faults = 0;
    for (int g = 0; g < GATES; g++) begin
      spell_cycles = cycles[g] - first_cycles[g];
      spell_open = open_cycles[g] - first_open[g];
      spell_edges = edges[g] - first_edges[g];
      if (least < 0 || spell_cycles < least)
        least = spell_cycles;
      if (spell_cycles < MIN_CYCLES) begin
        pjc_tb.fail($sformatf("idle spell %0d: gate %s watched for %0d cycles, fewer than %0d",
                              spells, names[g], spell_cycles, MIN_CYCLES));
        faults++;
      end else if (spell_open != 0 || spell_edges != 0) begin
        pjc_tb.fail($sformatf("idle spell %0d: gate %s enable not low in %0d of %0d cycles, %0d gated clock edges",
                              spells, names[g], spell_open, spell_cycles, spell_edges));
        faults++;
      end
    end
    if (faults == 0)
      pjc_tb.progress($sformatf("idle spell %0d: all %0d root clock gates closed, no gated edge in at least %0d cycles",
                                spells, GATES, least));
  end

  // Fail an idle run that never opened a spell, since the gates would then go unchecked
  final begin
    if (pjc_tb.test_name == "idle" && spells == 0)
      $display("ERROR: the idle run opened no spell for the root clock gates");
  end

endmodule

bind pjc_tb pjc_tb_gates u_gates ();
