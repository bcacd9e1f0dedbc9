# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

Release 1.4 (run record [r21](runs/r21_release.rst)) repairs the relock
after a stopped `rx_clk`, as after an ADC relink, and reads 0x504A4302 in
`ID`. It is a new build of both levels from the patched RTL, laid out from
the sources of commit `54d5f71` and signed off at `d879706`. The lane's and
the top's whole sign-off give SIGNOFF PASS. Later commits change no input of
a layout. They start each run of the top bench as a process of its own, so
that the bench compiles in a minute (every run prints the same log as
before), add two cases to the top bench's `deskew` run, mend the bench
scripts' file lists, and add measurements on the same layouts
([r22](runs/r22_measure.rst)).

**The design is not signed off on one item.** By the project's own rule it
is signed off when both levels give SIGNOFF PASS and every project check
passes, and `make check-utilization` fails: the top's starting utilization is
27.1% of its logic rows against the specification's 52%. The logic rows are
the strip's, whose height routing and the clock trunks set; a lower strip that
also routed gave 89 ps of skew across the hierarchy against the 80 ps that the
release keeps ([r16](runs/r16_outline.rst)). The item stands in
`signoff/pending`.

## Release 1.4

- Marker rounds: once a window has acquired, a round counts only exactly 256
  cycles after the latest marker, with all eight lanes in one cycle. The
  check fails on anything else or after 300 cycles without a marker, and
  after lock such a round pulses `align_error`. The stale markers that a
  stopped lane replays every 32 cycles restart the sequence.
- The clear handshake: each lane holds the clear sent to its write side until
  its write pointer reads 0 twice, and holds the start load until the write
  side has written more than `EB_BASE` words after the clear. Until its deskew
  step, a lane whose write pointer stops for four cycles drops its start and
  clears again. A lock is taken only from buffers that a clear reached, each
  at the start load's occupancy.
- The specification and [doc/interface.rst](doc/interface.rst) give the
  cycle-level outcomes, and the known limitations give the two stops that the
  lanes do not see.
- The changes are patches in `eco/`, applied after release 1.3's
  ([eco/README.rst](eco/README.rst)); the bench cases fail on release 1.3's
  RTL and pass on release 1.4's ([tb/README.rst](tb/README.rst)).
- Release 1.4 changes the lane, so it is a full-mask build of both levels,
  with the same ports, outlines and floorplan scripts as release 1.3.
  Release 1.3's change stage on release 1.2's top (`flow/eco.mk`,
  `tools/eco.mk`, `flow/eco/`, `scripts/eco_plan.py`,
  `signoff/pjc_top_eco.toml`) is no longer part of the build or of CI; it
  runs as it stands at commit `1e4801a`, whose `make signoff` rebuilds
  releases 1.2 and 1.3.

![The top of release 1.4: the eight lanes, the SRAMs in the channels beside them and the cells of the north strip and the channels, drawn without the power grid, the supply pins, the signal wires and the fill](runs/img/r21_top_final.png)

## Targets and results

Figures come from the release 1.4 build (run record
[r21](runs/r21_release.rst)), laid out from commit `54d5f71` and signed off
at `d879706`, and a clean clone of `2876752` rebuilt the same layouts and gave
the same sign-off figures but for the top's mutants
([r23](runs/r23_rebuild.rst)). Every figure that involves the SRAMs rests on their
typical-only timing view and their assumed power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top sign-off |
| Lane setup, SS, both modes | >= 0 | +47.2 ps | lane sign-off |
| Lane hold, FF, both modes | >= 0 | +8.9 ps (scan shift +9.3 ps) | lane sign-off |
| Top setup, SS, both modes | >= 0 | +39.3 ps | top sign-off |
| Top hold, FF, both modes | >= 0 | +18.0 ps | top sign-off |
| Flat timing across the hierarchy | >= 0 | setup +39.3 ps at SS, hold +9.3 ps at FF (func); scan_shift setup +6.22 ns at SS, hold +17.8 ps at FF | `make top-flat-timing` |
| core_clk insertion, block pin to any flop | <= 600 ps (working target 540 ps) | 480 ps at SS, 381 ps at TT, 330 ps at FF | `make check-clocks-top` |
| core_clk skew across the hierarchy | <= 100 ps (80 ps kept in this release) | 67 ps at SS, 54 ps at TT, 49 ps at FF | `make check-clocks-top` |
| core_clk skew at the top's port registers | <= 44.4 ps about their mean | 4.8 ps at SS, 5.1 ps at TT, 6.0 ps at FF | top sign-off |
| core_clk skew within a lane | <= 80 ps | 7 ps at SS, 6 ps at TT, 6 ps at FF | `make check-clocks-top` |
| Scan shift offset at each lane's pins | 45 ps within 25 ps | 43 to 64 ps at SS, 34 to 49 ps at TT, 30 to 42 ps at FF | `make check-clocks-top` |
| Hold cells that scan shift alone needs, lane | <= 150 | 48 (functional mode 470) | `make check-hold-cells-lane` |
| rx_clk insertion from the lane pin | <= 250 ps | 224 to 226 ps at SS | `make check-clocks-top` |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 223 ps (write) and 277 ps (read) at SS on each of the 16 buses, flat | `make check-gray-top` |
| Gray buses, bit spread | <= 120 ps | 23 ps at SS | `make check-gray-top` |
| Idle standard-cell power | <= 12% of full load | top 3.5%, lane 3.1% | `make check-idle-power`, `make check-idle-power-lane` |
| SLVT share | <= 32% of cells | 4.5% in all; top 17.6%, lane 2.7% | `make check-slvt` |
| Static IR drop, one 50 um bump array with alternating rails | lane 0.7%, top 2.3% | lane 0.52% (VDD) and 0.53% (VSS); top 1.89% and 1.11% | lane and top sign-off ([r22](runs/r22_measure.rst)) |
| Lane outline | <= 6,050 um2 | 6,046.6 um2 | lane sign-off |
| Top outline | <= 67,500 um2 | 67,419 um2 | top sign-off |
| Lane starting utilization | 58% | 57.5% | `make check-utilization` |
| Top starting utilization | 52% | 27.1% (miss) | `make check-utilization` |
| Scan shift through every chain | intact | lane 4 chains, 5,086 flops; top 35 chains, 43,035 flops | `make check-scan-lane check-scan-top` |
| Mutants caught, lane / top | 85% and 70% | 93% and 95% / 90% and 95% | lane and top sign-off of [r23](runs/r23_rebuild.rst) (top 90% and 85% in r21, before two bench cases) |
| Coverage, lines and branches | 90% | lane 99.2% and 96.6%; top 97.7% and 96.1% | lane and top sign-off |
| Power at TT on the workload | | lane 17.6 mW, top 222.1 mW | lane and top sign-off |

The timing checks run at the slow, typical and fast corners, one corner a
run; the table gives the slow corner, where every figure is largest, and the
fast corner for hold.

## Status

Done:

- Specification, interface, floorplan, design review and integration notes in
  `doc/`, with the lane's pin table (`doc/lane_pins.rst`, generated).
- Bit-accurate reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), frozen at commit `935d283` with one later
  change: the tone sum chained lane by lane (commit `6f1b28a`, reason in the
  specification's section "RTL freeze"). Releases 1.1 and 1.2 change no RTL;
  releases 1.3 and 1.4 change it by the patches in `eco/`.
- Top testbench (12 runs) and lane testbench (11 runs) under sign-off's bench,
  coverage and mutant checks, with root clock gate checkers on the idle runs
  in the project's bench scripts. Four-state reset check.
- Constraints, synthesis, floorplan, power grid, scan, placement, designed
  clock trunks balanced on extracted wires, routing, ECO and GDS of both
  levels, with spare cells at both.
- Whole sign-off of release 1.4's lane and top: SIGNOFF PASS at both.
- The project's own checks in `scripts/`, the hand-off views (`make
  handoff`, checked by `make handoff-check`), and the reviews of the changed
  clock plan (DR-15 to DR-19, R5-1 to R5-13) and of the outline recovery
  (DR-20 to DR-23, R6-1 to R6-8) in
  [doc/design_review.rst](doc/design_review.rst).
- Release 1.0 ([r09](runs/r09_release.rst)), release 1.1
  ([r15](runs/r15_release.rst)), release 1.2 ([r17](runs/r17_release.rst))
  and release 1.3 ([r20](runs/r20_release.rst)), each built from a clean
  checkout, and release 1.4 ([r21](runs/r21_release.rst)), built in the
  working tree and rebuilt bit for bit in a clean clone of `2876752`, whose
  `make signoff` gave SIGNOFF PASS at both levels with the later bench
  ([r23](runs/r23_rebuild.rst)). Releases 1.2 and 1.3 build as they stand at
  commit `1e4801a`.
- Release 1.3's relock change: the patches in `eco/`, the change stage on
  release 1.2's final top with its attempts ([r19](runs/r19_eco.rst)), and
  the reviews DR-24 to DR-28 and R7-1 to R7-7.
- Release 1.4's relock repair: the RTL and bench patches in `eco/`, new
  cases in both benches that fail on release 1.3 and pass on release 1.4
  (top bench 12 runs, lane bench 11 runs), the specification's and the
  interface's cycle-level outcomes, and the review R8-1 to R8-4.
- The sign-off's DRC draws of release 1.2's layout read out, until every
  SRAM's west edge was judged at least once ([r18](runs/r18_drc_edges.rst)).
- On release 1.4's layouts ([r22](runs/r22_measure.rst)): the clock arrivals
  for integration (`make handoff-arrival`), the drop on both rails and at
  nine offsets of the bump array, the idle power and the scan chains, all in
  the integration notes; the lane filter at 5, 9 and 13 taps in CI; a model
  check of the 20 MHz figures of the known limitations; two top bench cases
  that catch the handshake's mutants 94 and 102.

Open:

- The top's starting utilization, 27.1% of its logic rows (the strip's)
  against 52%, so the design is not signed off on this item. The strip's
  height is set by routing and the clocks: 14.016 um also routed, but its
  skew across the hierarchy read 89 ps ([r16](runs/r16_outline.rst)).
- Stops of `rx_clk` that the lanes do not see (the specification's known
  limitations): after its deskew step a lane whose clock stops for a multiple
  of 32 cycles passes every marker check, and its stale words leave with
  `eq_valid` high until its `ERRORS` bits show it; a stop of fewer than four
  cycles before the deskew step is not seen.
- `signoff run --release` was not run on release 1.4, because the top's
  utilization is pending.
- Weaknesses found by review and kept as they are: the 13-tap derivative
  carries one unused neighbor sample a side (16 wrap flops, 112 neighbor
  wires); most of lane 7's east inputs run from SRAM 0 along the south
  margin through repeaters that stand off the layers their nets are kept to,
  and climb the 2 um east margin from its foot, which the floorplan's track
  count leaves out (they meet timing and route); the router draws the trunks
  at the default width; the trunks part at the root, so paths between trees
  keep little reconvergence credit; the idle check does not look behind each
  top gate on the final netlist; the lanes' write data to the SRAMs cannot be
  repaired for hold, which the SRAM trunk's lead keeps (every `wdata_in`
  path is judged by the sign-off's hold); the sign-off's DRC judges drawn
  windows of 138 of 690, and draws few in the SRAMs' rows
  ([r18](runs/r18_drc_edges.rst)). See
  [doc/design_review.rst](doc/design_review.rst).
- The benches do not reach `RETRIES`' saturation (16.8 million cycles) and
  do not run a restart in the cycle of the register reset, which the ports
  cannot tell from a later one ([tb/README.rst](tb/README.rst)).
- Mutants that the sign-off's bench cannot catch, each listed with its
  reason in [tb/README.rst](tb/README.rst): the top's mutant 1 and the lane's
  earlier mutant 2 change only a root clock gate and are caught by the gate
  checkers in `tests/run_bench.sh` and `tests/run_lane_bench.sh`, which the
  sign-off's bench may not run; the top's 8 and 21 and the lane's 13 are
  equivalent; the lane's 30 and 98 and the top's 97 (lane 4's `clear_in`
  reset to 1, shown by reasoning and by comparing every port in 102 runs,
  not by a proof) change nothing that a port shows. The top's case that
  catches mutant 94 holds only at one stop edge for lane 4's phase in the
  bench, so a change of the lanes' phases can leave it passing without
  catching the mutant.

## Using the repository

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3 with pytest. The ASAP7 platform is
read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks; both levels' bench, coverage and mutant checks on the patched sources; the root clock gate checks; the four-state reset check; the lane filter at 5, 9 and 13 taps; the lane through global placement and stitch with both equivalence proofs and the early sign-off; the floorplan check; the top's early sign-off |
| `make lane-gds lane-views` | the lane from RTL to GDS and its views for the top |
| `make lane-signoff` | the whole sign-off of the lane |
| `make top-gds` | the top from RTL to GDS on the lane's views |
| `make top-signoff` | the whole sign-off of the top, after the lane's |
| `make checks` | the project's own checks on the final layouts, with the lane's hold cells by mode |
| `make signoff` | both levels to GDS, both whole sign-off runs, flat timing and the project's checks |
| `make eco-sources` | the patched sources under `build/eco/src` ([eco/README.rst](eco/README.rst)) |
| `make handoff` | the hand-off views of both levels into `build/handoff` |
| `make handoff-check` | the hand-off views read as an integrator would |
| `make handoff-arrival` | the clock arrivals that the integration notes give, from the hand-off views |
| `make layout-hashes` | SHA-256 of both levels' final DEF and GDS, the GDS without its dates, to compare a rebuild with a release note |
| `make lane-pin-table` | the lane's pin table in `doc/lane_pins.rst` from its LEF |
| `make help` | the other targets |

`.ci/run` installs what CI needs and calls `make ci` with six targets side
by side (`make -j6 --output-sync=target ci`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review, integration notes, lane pin table |
| `rtl/` | SystemVerilog RTL, one module per file (release 1.2, frozen) |
| `eco/` | the patches of releases 1.3 and 1.4 to the RTL and the benches |
| `tb/` | testbenches and the SRAM's simulation model |
| `model/` | reference model and case generator |
| `tests/` | cases, model checks, bench and reset-check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in Tcl and the make includes |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |
