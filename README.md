# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

![Floorplan of the routed top: the eight lanes, the SRAMs beside them and the top's logic in the north strip](runs/img/pjc_top_floorplan.png)

**The design is not signed off.** The top misses two targets of the
specification, which stand in `signoff/pending`: its outline (73,029 um2
against at most 67,500 um2) and its starting utilization (19.7% against
52%). The lane's whole sign-off gives SIGNOFF PASS. The top's gives SIGNOFF
OPEN: every check passes but the outline goal. Every project check passes but
the top's utilization.

## Release 1.0

Release 1.0 is the implementation of Oleron-PJC at the commit that carries
this note. It was built from a clean checkout with an empty `build/` by
`make signoff` and `make handoff` (run record [r09](runs/r09_release.rst)),
which reproduced the routed layouts of run record r08 exactly.

It contains the RTL of both levels with the chained tone sum, the reference
model, both testbenches, the constraints, the layout flow of both levels with
spare cells, the sign-off configurations, the project's checks, and the
hand-off views that `make handoff` writes (GDS, abstract LEF, Liberty at three
corners, netlists, SPEF and stand-alone SDC of both levels), with the
integration notes in [doc/integration.rst](doc/integration.rst) and the lane's
pin table in [doc/lane_pins.rst](doc/lane_pins.rst).

The figures are those of the table above. The design is not signed off: the
lane gives SIGNOFF PASS and the top SIGNOFF OPEN, and every project check
passes but one. Open, with their figures:

- the top's outline, 73,029 um2 against at most 67,500 um2;
- the top's starting utilization, 19.7% against 52%.

The weaknesses under "Open" in the status below come with the release,
among them the static drop of 2.39% on VDD with the bump array shifted by half
a pitch (outside sign-off; 2.17% with the stated map).

`signoff run --release` was not run, because items stand in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the layouts that the
scripts of commit `20f8eff` build for both levels (run record
[r08](runs/r08_signoff.rst)). The `make check-*`
figures were measured on those layouts. Every figure that involves the SRAMs
rests on their typical-only timing view and their assumed power, so those are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top sign-off |
| Lane setup, SS, both modes | >= 0 | +44.5 ps | lane sign-off |
| Lane hold, FF, both modes | >= 0 | +9.2 ps | lane sign-off |
| Top setup, SS, both modes | >= 0 | +27.2 ps | top sign-off |
| Top hold, FF, both modes | >= 0 | +20.8 ps | top sign-off |
| Flat timing across the hierarchy | >= 0 | setup +26.3 ps at SS, hold +9.2 ps at FF (func); scan_shift +6.03 ns and +20.2 ps | `make top-flat-timing` |
| core_clk insertion, block pin to any flop | <= 600 ps | 588 ps at SS, flat (453 ps at TT, 378 ps at FF) | `make check-clocks-top` |
| core_clk skew across the hierarchy | <= 100 ps | 48 ps at SS | `make check-clocks-top` |
| core_clk skew within a lane | <= 80 ps | 14 ps at SS | `make check-clocks-top` |
| rx_clk insertion from the lane pin | <= 250 ps | 221 to 222 ps at SS | `make check-clocks-top` |
| rx_clk skew at the capture flops | <= 80 ps | 4 ps at SS | `make check-clocks-top` |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 155 ps (write) and 396 ps (read) at SS, all 16 buses flat | `make check-gray-top` |
| Gray buses, bit spread | <= 120 ps | 19 ps at SS | `make check-gray-top` |
| Idle standard-cell power | <= 12% of full load | top 3.8% (5.53 of 146.13 mW, TT, SRAMs left out); lane 4.6% (0.83 of 17.97 mW) | `make check-idle-power`, `make check-idle-power-lane` |
| SLVT share | <= 32% of cells | 3.6% in all; top 11.6%, lane 2.6% | `make check-slvt` |
| Static IR drop, one 50 um bump array with alternating rails | lane 0.7%, top 2.3% | lane 0.51% VDD, 0.50% VSS; top 2.17% VDD, 1.31% VSS | lane and top sign-off |
| Lane outline | <= 6,050 um2 | 6,046.6 um2 | lane sign-off |
| Top outline | <= 67,500 um2 | 73,029 um2 (miss) | top sign-off, [r07](runs/r07_top_outline.rst) |
| Lane starting utilization | 58% | 57.6% | `make check-utilization` |
| Top starting utilization | 52% | 19.7% (miss) | `make check-utilization` |
| Scan shift through every chain | intact | lane 4 chains, 5,073 flops; top 35 chains, 42,931 flops | `make check-scan-lane check-scan-top` |
| Mutants caught, lane / top | 85% and 70% | 93% and 100% / 90% and 95% | lane and top sign-off |
| Coverage, lines and branches | 90% | lane 100% and 97.1%; top 97.8% and 96.1% | lane and top sign-off |

The timing checks run at the slow, typical and fast corners, one corner a
run; the table gives the slow corner, where every figure is largest, and the
fast corner for hold. The core_clk insertion divides at the lane pins into
the top's tree, which reaches the lane pins 361 to 384 ps after the block pin at SS, and the lanes' own trees, 190 to 197 ps; the specification sets no split.

## Status

Done:

- Specification, interface, floorplan, design review and integration notes in
  `doc/`, with the lane's pin table (`doc/lane_pins.rst`, generated).
- Bit-accurate reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), frozen at commit `935d283` with one later
  change: the tone sum chained lane by lane (commit `6f1b28a`, reason in the
  specification's section "RTL freeze").
- Top testbench (12 runs) and lane testbench (8 runs) under sign-off's bench,
  coverage and mutant checks, with root clock gate checkers on the idle runs
  in the project's bench scripts. Four-state reset check.
- Constraints, synthesis, floorplan, power grid, scan, placement, clock
  trees, routing, ECO and GDS of both levels, with spare cells at both.
- Whole sign-off of both levels (lane SIGNOFF PASS; top SIGNOFF OPEN, the outline goal open).
- The project's own checks in `scripts/` and the hand-off views
  (`make handoff`, checked by `make handoff-check`).
- Release 1.0, built and checked from a clean checkout
  ([r09](runs/r09_release.rst)).

Open:

- The top's outline: 73,029 um2 against 67,500 um2. Three floorplans with the
  logic in the channels missed the routability check at the outline's 8.35 um
  strip, and with the logic in the strip 20.2 um is the smallest strip tried
  that meets every target ([r07](runs/r07_top_outline.rst)).
- The top's starting utilization, 19.7% of its logic rows (the strip's)
  against 52%.
- Weaknesses found by review and kept as they are: the 13-tap derivative
  carries one unused neighbor sample a side (16 wrap flops, 112 neighbor
  wires); the wrap nets' repeaters stand in the south margin, off the M6 and
  M7 that the nets are kept to (they meet timing); a strip narrower than 20
  um needs a new clock tree for the top's registers. See
  [doc/design_review.rst](doc/design_review.rst), findings R4-1 to R4-9.
- Mutants that the sign-off's bench cannot catch: two change only the root
  clock gates and are caught by the gate checkers in `tests/run_bench.sh` and
  `tests/run_lane_bench.sh`, which the sign-off's bench may not run; the
  others are listed with their reasons in [tb/README.rst](tb/README.rst).
- With the bump array shifted by half a pitch, the top's static drop reads
  2.39% on VDD, 0.09 points over its 2.3% share (outside sign-off; within
  the 3% of a rail with a lane's 0.51%).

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
| `make checks` | the project's own checks on the final layouts |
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
