# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

![Routed top level](runs/img/pjc_top_final.png)

**The design is not signed off.** Both levels pass their whole sign-off runs
(SIGNOFF PASS), but two targets that the sign-off command does not measure are
missed: the top's starting utilization, and the top's share of the core_clk
insertion budget at the lane pins. Those items stand in `signoff/pending` with
their figures.

## Targets and results

Figures come from the runs named in the last column. The top's figures are
from the layout of commit `e4da6fa` ([r06](runs/r06_top_grid.rst)), the
lane's from that of commit `b2ea55e` ([r04](runs/r04_lane_route.rst)). The
`make check-*` figures were measured on those layouts. Every figure that
involves the SRAMs rests on their typical-only timing view and their assumed
power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top sign-off, [r06](runs/r06_top_grid.rst) |
| Lane setup, SS, both modes | >= 0 | +35.5 ps | [r04](runs/r04_lane_route.rst) |
| Lane hold, FF, both modes | >= 0 | +10.0 ps | [r04](runs/r04_lane_route.rst) |
| Top setup, SS, both modes | >= 0 | +32.0 ps | [r06](runs/r06_top_grid.rst) |
| Top hold, FF, both modes | >= 0 | +11.3 ps | [r06](runs/r06_top_grid.rst) |
| Flat timing across the hierarchy | >= 0 | setup +35.5 ps at SS, hold +10.1 ps at FF (func); scan_shift +6.07 ns and +20.3 ps | `make top-flat-timing` |
| core_clk insertion, block pin to any flop | <= 600 ps | 591 ps at SS, flat | `make check-clocks-top` |
| core_clk at the lane pins | 320 ps (plan's share) | 360 to 386 ps at SS (miss) | `make check-clocks-top` |
| core_clk insertion inside a lane | 240 ps (plan's share) | 186 to 189 ps at SS, flat | `make check-clocks-top` |
| core_clk skew across the hierarchy | <= 100 ps | 57 ps at SS | `make check-clocks-top` |
| core_clk skew within a lane | <= 80 ps | 14 ps at SS | `make check-clocks-top` |
| rx_clk insertion from the lane pin | <= 250 ps | 231 to 233 ps at SS | `make check-clocks-top` |
| rx_clk skew at the capture flops | <= 80 ps | 7 ps at SS | `make check-clocks-top` |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 153 ps (write) and 399 ps (read) at SS, all 16 buses flat | `make check-gray-top` |
| Gray buses, bit spread | <= 120 ps | 19 ps at SS | `make check-gray-top` |
| Idle standard-cell power | <= 12% of full load | top 3.8% (5.56 of 146.78 mW, TT, SRAMs left out); lane 4.7% (0.85 of 18.08 mW) | `make check-idle-power`, `make check-idle-power-lane` |
| SLVT share | <= 32% of cells | 4.0% in all; top 11.9%, lane 3.0% | `make check-slvt` |
| Static IR drop | lane 1%, top 2% | lane 0.59%; top 1.08% VDD, 1.46% VSS | [r04](runs/r04_lane_route.rst), [r06](runs/r06_top_grid.rst) |
| Lane starting utilization | 58% | 57.2% | `make check-utilization` |
| Top starting utilization | 52% | 9.4% (miss) | `make check-utilization` |
| Scan shift through every chain | intact | lane 4 chains, 5,073 flops; top 35 chains, 42,501 flops | `make check-scan-lane check-scan-top` |
| Mutants caught, lane / top | 85% and 70% | 93% and 100% / 90% and 95% | lane sign-off at `57cea43`, [r06](runs/r06_top_grid.rst) |
| Coverage, lines and branches | 90% | lane 100% and 97.1%; top 97.8% and 96.0% | lane sign-off at `57cea43`, [r06](runs/r06_top_grid.rst) |

The timing checks run at the slow, typical and fast corners, one corner a
run; the table gives the slow corner, where every figure is largest.

## Status

Done:

- Specification, interface, floorplan and review table in `doc/`.
- Bit-accurate reference model (`model/`) and its generated cases
  (`tests/cases/`).
- RTL of both levels (`rtl/`), with TAPS set to 13 from the measured cell
  counts ([r01](runs/r01_taps.rst)). RTL freeze is declared at commit
  `935d283` (see the specification, section "RTL freeze").
- Top testbench (12 runs) and lane testbench (8 runs); both pass under
  sign-off's bench, coverage and mutant checks. Four-state reset check.
- Constraints by level and mode (`constraints/`); synthesis, floorplan, power
  grid, scan, placement, clock trees, routing, ECO and GDS of both levels;
  views of the lane for the top, each corner written in a session of its own.
- Whole sign-off of the lane and of the top: SIGNOFF PASS at both levels.
- The project's own checks in `scripts/` (floorplan, utilization, SLVT, scan
  shift, Gray buses, clock trees, idle power, flat timing), wired into
  `make signoff`.

Open:

- The top's starting utilization: 9.4% of its rows against 52%. The lane row
  fixes the die width and routing sets the strip's height
  ([r03](runs/r03_top_place.rst)).
- The top's core_clk tree reaches the lane pins 360 to 386 ps after the block
  pin at SS, above the plan's 320 ps share, because it is balanced to the
  top's own gated registers. The whole insertion (591 ps) stays within 600 ps.
- Six mutants survived the last draws, four at the top and two in the lane.
  Traced at every port in every bench run, none changes an output, and two are
  proved equivalent, so no test was added; [tb/README.rst](tb/README.rst)
  gives each one's reason. Two of them change only the idle power.
- The top's drop passes with each rail fed from its own bump array of 50 um
  pitch (floorplan page, "Power grid"). With the two rails sharing one array
  as a checkerboard it would read 2.18%, over the top's 2%.
- The SRAM's power in the IR analysis is its Liberty power plus the 2.5 mW
  that the specification assumes (8.7 mW in all), not 2.5 mW alone.

## Using the repository

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3 with pytest. The ASAP7 platform is
read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks; both levels' bench, coverage and mutant checks; the four-state reset check; the lane through global placement and stitch with both equivalence proofs and the early sign-off; the floorplan check; the top's early sign-off |
| `make lane-gds lane-views` | the lane from RTL to GDS and its views for the top |
| `make lane-signoff` | the whole sign-off of the lane |
| `make top-gds` | the top from RTL to GDS on the lane's views |
| `make top-signoff` | the whole sign-off of the top, after the lane's |
| `make checks` | the project's own checks on the final layouts |
| `make signoff` | every level to GDS, both whole sign-off runs, flat timing and the project's checks |
| `make help` | the other targets |

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches and the SRAM's simulation model |
| `model/` | reference model and case generator |
| `tests/` | cases, model checks, bench and reset-check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in Tcl and the make includes |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |
