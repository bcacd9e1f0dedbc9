# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

![The routed top of release 1.1: the eight lanes, the SRAMs in the channels beside them and the top's logic in the north strip, with the grid left out](runs/img/r15_top_final.png)

**The design is not signed off.** Release 1.1 (run record
[r15](runs/r15_release.rst)) was built from a clean checkout of commit
`6708f2f`. The lane's whole sign-off gives SIGNOFF PASS. The top's gives
SIGNOFF OPEN: every check passes and its outline goal is open (70,598 um2
against 67,500 um2). Every project check passes except the top's starting
utilization (25.9% against 52%), which `make check-utilization` and the
utilization line of `make check-floorplan-top` report. Both stand in
`signoff/pending`.

## Release 1.1

Release 1.1 keeps the function and every port of release 1.0 (`5846b28`,
which stays buildable from its commit) and changes the implementation:

- The top's core_clk distribution is designed: five balanced trunks of SLVT
  buffers from the core_clk mux, its buffer and the two root gates, with the
  tree builder adding only the local trees below their taps
  ([doc/floorplan.rst](doc/floorplan.rst), "Clock trees"; run records
  [r10](runs/r10_trunk.rst) and [r11](runs/r11_strip.rst)). A stage between
  detailed routing and the timing ECO balances the trunks, their taps and the
  chain heads again on the routed top's extracted wires
  ([r14](runs/r14_balance.rst)): the core_clk insertion is 524 ps at SS and
  the skew across the hierarchy 54 ps (599 ps and 128 ps on the first build
  of this release, [r12](runs/r12_release.rst)).
- The lanes' scan-shift clock offset is a boundary budget (45 ps within 25 ps
  at every corner) that the top builds and `make check-clocks-top` judges,
  and shift alone now needs 97 hold cells in the lane instead of 481
  (`make check-hold-cells-lane`).
- The lanes' chain ports stand on the north edge above their lanes, and the
  strip is 15 um instead of 20.2 um (die 70,598 um2 instead of 73,029 um2).
  12 and 13 um overflowed at global routing, and 14 um met the clock targets
  with nothing in hand ([r14](runs/r14_balance.rst)).
- The top's grid has M7 straps over the lanes and M5 straps in the channels
  for a shifted bump array ([r13](runs/r13_grid.rst)); with the array moved
  by half a pitch the release layout reads 2.05% on VDD and 1.75% on VSS.
- The timing views restate the reset release bounds by clock, and
  `make handoff-check` compares them with flat timing.
- The lanes' core-chain scan inputs take one buffer each at the top's ECO,
  which flat timing across the hierarchy needed for hold at FF
  ([r15](runs/r15_release.rst)).

Open, with their figures:

- the top's outline, 70,598 um2 against at most 67,500 um2;
- the top's starting utilization, 25.9% against 52%.

`signoff run --release` was not run, because items are pending.

## Targets and results

Figures come from the release run on commit `6708f2f` (run record
[r15](runs/r15_release.rst)). Every figure that involves the SRAMs rests on
their typical-only timing view and their assumed power, so those are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top sign-off |
| Lane setup, SS, both modes | >= 0 | +49.7 ps | lane sign-off |
| Lane hold, FF, both modes | >= 0 | +7.6 ps (scan shift +9.4 ps) | lane sign-off |
| Top setup, SS, both modes | >= 0 | +35.2 ps | top sign-off |
| Top hold, FF, both modes | >= 0 | +9.0 ps | top sign-off |
| Flat timing across the hierarchy | >= 0 | setup +35.2 ps at SS, hold +9.0 ps at FF (func); scan_shift setup +6.14 ns at SS, hold +9.0 ps at FF | `make top-flat-timing` |
| core_clk insertion, block pin to any flop | <= 600 ps (working target 540 ps) | 524 ps at SS, 417 ps at TT, 359 ps at FF | `make check-clocks-top` |
| core_clk skew across the hierarchy | <= 100 ps (working target 60 ps) | 54 ps at SS, 50 ps at TT, 49 ps at FF | `make check-clocks-top` |
| core_clk skew at the top's port registers | <= 44.4 ps about their mean | 25.8 ps at SS, 22.6 ps at TT, 20.6 ps at FF | top sign-off |
| core_clk skew within a lane | <= 80 ps | 14 ps at SS, 11 ps at TT, 10 ps at FF | `make check-clocks-top` |
| Scan shift offset at each lane's pins | 45 ps within 25 ps | 58 to 66 ps at SS, 43 to 50 ps at TT, 36 to 42 ps at FF | `make check-clocks-top` |
| Hold cells that scan shift alone needs, lane | <= 150 | 97 (functional mode 516) | `make check-hold-cells-lane` |
| rx_clk insertion from the lane pin | <= 250 ps | 220 to 222 ps at SS | `make check-clocks-top` |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 242 ps (write) and 270 ps (read) at SS on each of the 16 buses, flat | `make check-gray-top` |
| Gray buses, bit spread | <= 120 ps | 12 ps at SS | `make check-gray-top` |
| Idle standard-cell power | <= 12% of full load | top 3.2%, lane 2.6% | `make check-idle-power`, `make check-idle-power-lane` |
| SLVT share | <= 32% of cells | 4.2% in all; top 13.3%, lane 2.9% | `make check-slvt` |
| Static IR drop, one 50 um bump array with alternating rails | lane 0.7%, top 2.3% | lane 0.52% VDD, 0.50% VSS; top 1.91% VDD, 1.11% VSS (array moved by half a pitch: 2.05% and 1.75%, outside sign-off) | lane and top sign-off |
| Lane outline | <= 6,050 um2 | 6,046.6 um2 | lane sign-off |
| Top outline | <= 67,500 um2 | 70,598 um2 (miss) | top sign-off, [r14](runs/r14_balance.rst) |
| Lane starting utilization | 58% | 57.6% | `make check-utilization` |
| Top starting utilization | 52% | 25.9% (miss) | `make check-utilization` |
| Scan shift through every chain | intact | lane 4 chains, 5,073 flops; top 35 chains, 42,931 flops | `make check-scan-lane check-scan-top` |
| Mutants caught, lane / top | 85% and 70% | 93% and 100% / 90% and 95% | lane and top sign-off |
| Coverage, lines and branches | 90% | lane 100% and 97.1%; top 97.8% and 96.1% | lane and top sign-off |
| Power at TT on the workload | | lane 17.4 mW, top 221.0 mW | lane and top sign-off |

The timing checks run at the slow, typical and fast corners, one corner a
run; the table gives the slow corner, where every figure is largest, and the
fast corner for hold. The core_clk insertion divides at the lane pins into
the top's trunks, which reach the lane pins 294 to 304 ps after the block pin at
SS, and the lanes' own trees, 189 to 193 ps.

## Status

Done:

- Specification, interface, floorplan, design review and integration notes in
  `doc/`, with the lane's pin table (`doc/lane_pins.rst`, generated).
- Bit-accurate reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), frozen at commit `935d283` with one later
  change: the tone sum chained lane by lane (commit `6f1b28a`, reason in the
  specification's section "RTL freeze"). Release 1.1 changes no RTL.
- Top testbench (12 runs) and lane testbench (8 runs) under sign-off's bench,
  coverage and mutant checks, with root clock gate checkers on the idle runs
  in the project's bench scripts. Four-state reset check.
- Constraints, synthesis, floorplan, power grid, scan, placement, designed
  clock trunks balanced on extracted wires, routing, ECO and GDS of both
  levels, with spare cells at both.
- Whole sign-off of both levels: lane SIGNOFF PASS; top SIGNOFF OPEN on its
  outline goal alone.
- The project's own checks in `scripts/`, the hand-off views (`make
  handoff`, checked by `make handoff-check`), and the review of the changed
  clock plan (findings DR-15 to DR-19 and R5-1 to R5-13 in
  [doc/design_review.rst](doc/design_review.rst)).
- Release 1.0 ([r09](runs/r09_release.rst)) and release 1.1
  ([r15](runs/r15_release.rst)), each built from a clean checkout; the first
  build of release 1.1 ([r12](runs/r12_release.rst)) is superseded.

Open:

- The top's outline: 70,598 um2 against 67,500 um2. No floorplan at the
  outline's 8.35 um strip routed ([r07](runs/r07_top_outline.rst)); with
  the present grid 12 and 13 um overflowed at global routing and 14 um kept
  no margin on the clock targets, so the strip is 15 um
  ([r14](runs/r14_balance.rst)).
- The top's starting utilization, 25.9% of its logic rows (the strip's)
  against 52%.
- Weaknesses found by review and kept as they are: the 13-tap derivative
  carries one unused neighbor sample a side (16 wrap flops, 112 neighbor
  wires); the wrap nets' repeaters stand in the south margin, off the M6 and
  M7 that the nets are kept to (they meet timing); the router draws the
  trunks at the default width; the trunks part at the root, so paths between
  trees keep little reconvergence credit (flat timing showed it on the
  lanes' core-chain scan inputs, which now take a buffer each at the top's
  ECO, [r15](runs/r15_release.rst)); the idle check does not look behind
  each top gate on the final netlist. See
  [doc/design_review.rst](doc/design_review.rst).
- Mutants that the sign-off's bench cannot catch: two change only the root
  clock gates and are caught by the gate checkers in `tests/run_bench.sh` and
  `tests/run_lane_bench.sh`, which the sign-off's bench may not run; the
  others are listed with their reasons in [tb/README.rst](tb/README.rst).
- Bump arrays: the stated map and the array shifted by half a pitch in x and
  y pass on the release layout; on the grid's trial layout two other offsets
  read 2.40% and 2.68% on VDD at SRAM 0 ([r13](runs/r13_grid.rst)) and were
  not analyzed on the release layout.

## Using the repository

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3 with pytest. The ASAP7 platform is
read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks; both levels' bench, coverage and mutant checks; the root clock gate checks; the four-state reset check; the lane through global placement and stitch with both equivalence proofs and the early sign-off; the floorplan check; the top's early sign-off |
| `make lane-gds lane-views` | the lane from RTL to GDS and its views for the top |
| `make lane-signoff` | the whole sign-off of the lane |
| `make top-gds` | the top from RTL to GDS on the lane's views |
| `make top-signoff` | the whole sign-off of the top, after the lane's |
| `make checks` | the project's own checks on the final layouts, with the lane's hold cells by mode |
| `make signoff` | every level to GDS, both whole sign-off runs, flat timing and the project's checks |
| `make handoff` | the hand-off views of both levels into `build/handoff` |
| `make handoff-check` | the hand-off views read as an integrator would |
| `make lane-pin-table` | the lane's pin table in `doc/lane_pins.rst` from its LEF |
| `make help` | the other targets |

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review, integration notes, lane pin table |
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
