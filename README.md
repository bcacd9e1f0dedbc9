# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

![The top of release 1.2: the eight lanes, the SRAMs in the channels beside them and the cells of the north strip and the channels, drawn without the power grid, the supply pins, the signal wires and the fill](runs/img/r17_top_final.png)

Release 1.3 (run record [r20](runs/r20_release.rst)) was built in a clean
clone: its layouts at commit `177376f` and its sign-off at `f03ed3a`, whose
later commits change no input of a layout. It makes the sequencer restart by itself
after an alignment error or a missed acquisition window, and reads
0x504A4311 in `ID`. The lane's and the changed top's whole sign-off give
SIGNOFF PASS, and so do their release runs (`signoff run --release`).

**The design is not signed off on one item.** By the project's own rule it
is signed off when both levels give SIGNOFF PASS and every project check
passes, and `make check-utilization` fails: the top's starting utilization is
27.3% of its logic rows against the specification's 52% (27.2% in release
1.2). The logic rows are the strip's, whose height routing and the clock
trunks set; a lower strip that also routed gave 89 ps of skew across the
hierarchy against the 80 ps that the release keeps
([r16](runs/r16_outline.rst)). The item stands in `signoff/pending`.

## Release 1.3

Release 1.3 is built on release 1.2's final, filled top (`ccdfaf1`, run
record [r17](runs/r17_release.rst)), which `make` still rebuilds bit for
bit from the frozen sources: the lane, the ports, the pins, the outline, the
floorplan, the clock trees and the place of every cell stay as they are.

- The change is written as patches in `eco/` (RTL, bench, the reset check's
  bench), which `make` applies to a copy under `build/eco/src`; the patched
  RTL is synthesized alone as the equivalence reference. The specification
  and [doc/interface.rst](doc/interface.rst) give the restart's cycle-level
  outcome and what software sees.
- `scripts/eco_plan.py` finds the nets by their function and checks every
  register's next state of the changed netlist against the patched RTL, and
  `flow/eco/eco.tcl` changes release 1.2's final database: it reconnects,
  legalizes only the new cells, routes the touched nets again and saves
  before extraction.
- The spares alone missed setup at SS by 265 ps at best on the acquisition
  path ([r19](runs/r19_eco.rst)), so six new cells in free sites carry the
  restart path and one spare carries the `ID` bit. This is a base-layer
  change: **release 1.3 needs every mask layer**
  ([doc/integration.rst](doc/integration.rst)).
- Its sign-off configuration (`signoff/pjc_top_eco.toml`) includes the same
  locked limits, holds the placement, clock tree, ports, pins, pin order,
  outline and the layers V7 to M9 against release 1.2's final database, and
  bounds the change: 6 cells added, none moved, removed or resized, 56 nets
  rerouted.
- The sign-off's DRC draws of release 1.2's layout were read out, and
  further draws run until each SRAM's west edge was judged at least once
  (twelve draws, [r18](runs/r18_drc_edges.rst)).

![The changed region of release 1.3, from the register file to the sequencer and channel 3, with the touched nets' wires](runs/img/r19_change.png)

## Targets and results

Figures come from the release run of release 1.3 on commit `f03ed3a`
(run record [r20](runs/r20_release.rst)); the top's are those of the
changed top. Every figure that involves the SRAMs rests on their
typical-only timing view and their assumed power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top sign-off |
| Lane setup, SS, both modes | >= 0 | +49.7 ps | lane sign-off |
| Lane hold, FF, both modes | >= 0 | +7.6 ps (scan shift +9.4 ps) | lane sign-off |
| Top setup, SS, both modes | >= 0 | +37.9 ps | top sign-off |
| Top hold, FF, both modes | >= 0 | +12.0 ps | top sign-off |
| Flat timing across the hierarchy | >= 0 | setup +37.9 ps at SS, hold +9.4 ps at FF (func); scan_shift setup +6.23 ns at SS, hold +19.4 ps at FF | `make top-flat-timing` |
| core_clk insertion, block pin to any flop | <= 600 ps (working target 540 ps) | 501 ps at SS, 396 ps at TT, 340 ps at FF | `make check-clocks-top` |
| core_clk skew across the hierarchy | <= 100 ps (80 ps kept in this release) | 72 ps at SS, 54 ps at TT, 45 ps at FF | `make check-clocks-top` |
| core_clk skew at the top's port registers | <= 44.4 ps about their mean | 15.1 ps at SS, 13.9 ps at TT, 13.1 ps at FF | top sign-off |
| core_clk skew within a lane | <= 80 ps | 14 ps at SS, 11 ps at TT, 10 ps at FF | `make check-clocks-top` |
| Scan shift offset at each lane's pins | 45 ps within 25 ps | 39 to 64 ps at SS, 31 to 49 ps at TT, 27 to 42 ps at FF | `make check-clocks-top` |
| Hold cells that scan shift alone needs, lane | <= 150 | 97 (functional mode 516) | `make check-hold-cells-lane` |
| rx_clk insertion from the lane pin | <= 250 ps | 219 to 221 ps at SS | `make check-clocks-top` |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 242 ps (write) and 270 ps (read) at SS on each of the 16 buses, flat | `make check-gray-top` |
| Gray buses, bit spread | <= 120 ps | 12 ps at SS | `make check-gray-top` |
| Idle standard-cell power | <= 12% of full load | top 3.2%, lane 2.6% (the lane's from r17, same lane) | `make check-idle-power`, `make check-idle-power-lane` |
| SLVT share | <= 32% of cells | 4.2% in all; top 14.7%, lane 2.9% | `make check-slvt` |
| Static IR drop, one 50 um bump array with alternating rails | lane 0.7%, top 2.3% | lane 0.52% VDD, 0.50% VSS; top 1.89% VDD, 1.10% VSS (8 of 10 array offsets within 2.3%, outside sign-off) | lane and top sign-off |
| Lane outline | <= 6,050 um2 | 6,046.6 um2 | lane sign-off |
| Top outline | <= 67,500 um2 | 67,419 um2 | top sign-off |
| Lane starting utilization | 58% | 57.6% | `make check-utilization` |
| Top starting utilization | 52% | 27.3% (miss; 27.2% in release 1.2) | `make check-utilization` |
| Scan shift through every chain | intact | lane 4 chains, 5,073 flops; top 35 chains, 42,931 flops | `make check-scan-lane check-scan-top` |
| Mutants caught, lane / top | 85% and 70% | 93% and 100% / 90% and 90% (patched RTL) | lane and top sign-off |
| Coverage, lines and branches | 90% | lane 100% and 97.1%; top 97.8% and 96.1% | lane and top sign-off |
| Power at TT on the workload | | lane 17.4 mW, top 219.8 mW | lane and top sign-off |

The timing checks run at the slow, typical and fast corners, one corner a
run; the table gives the slow corner, where every figure is largest, and the
fast corner for hold. The core_clk insertion divides at the lane pins into
the top's trunks, which reach the lane pins 282 to 288 ps after the block
pin at SS, and the lanes' own trees, 189 to 192 ps. The earliest sinks of
the skew across the hierarchy are the SRAMs' clock pins, which the SRAM
trunk's lead puts ahead.

## Status

Done:

- Specification, interface, floorplan, design review and integration notes in
  `doc/`, with the lane's pin table (`doc/lane_pins.rst`, generated).
- Bit-accurate reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), frozen at commit `935d283` with one later
  change: the tone sum chained lane by lane (commit `6f1b28a`, reason in the
  specification's section "RTL freeze"). Releases 1.1 and 1.2 change no RTL.
- Top testbench (12 runs) and lane testbench (8 runs) under sign-off's bench,
  coverage and mutant checks, with root clock gate checkers on the idle runs
  in the project's bench scripts. Four-state reset check.
- Constraints, synthesis, floorplan, power grid, scan, placement, designed
  clock trunks balanced on extracted wires, routing, ECO and GDS of both
  levels, with spare cells at both.
- Whole sign-off of the lane and of release 1.3's top: SIGNOFF PASS at both.
- The project's own checks in `scripts/`, the hand-off views (`make
  handoff`, checked by `make handoff-check`), and the reviews of the changed
  clock plan (DR-15 to DR-19, R5-1 to R5-13) and of the outline recovery
  (DR-20 to DR-23, R6-1 to R6-8) in
  [doc/design_review.rst](doc/design_review.rst).
- Release 1.0 ([r09](runs/r09_release.rst)), release 1.1
  ([r15](runs/r15_release.rst)), release 1.2 ([r17](runs/r17_release.rst))
  and release 1.3 ([r20](runs/r20_release.rst)), each built from a clean
  checkout. Release 1.2 stays buildable: its sources are frozen, `make
  top-gds` rebuilds its top bit for bit, and `make signoff-1.2` signs it off.
- Release 1.3's relock change: the patches in `eco/`, the change stage on
  release 1.2's final top with its attempts ([r19](runs/r19_eco.rst)), its
  own sign-off configuration with the frozen table and goals, its bench runs
  (12 runs, every one passing on the patched RTL and on both netlists), and
  the reviews DR-24 to DR-28 and R7-1 to R7-7.
- The sign-off's DRC draws of release 1.2's layout read out, until every
  SRAM's west edge was judged at least once ([r18](runs/r18_drc_edges.rst)).

Open:

- The top's starting utilization, 27.3% of its logic rows (the strip's)
  against 52% (27.2% in release 1.2), so the design is not signed off on
  this item. The strip's height is set by routing and the clocks: 14.016 um
  also routed, but its skew across the hierarchy read 89 ps
  ([r16](runs/r16_outline.rst)).
- Release 1.3 is not the metal-only change that was planned: the spares
  alone missed setup at SS by 265 ps at best, so it takes six new cells and
  needs every mask layer ([r19](runs/r19_eco.rst)).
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
  path is judged by the sign-off's hold); the skew across the hierarchy
  keeps 8 ps to the 80 ps of this release; the sign-off's DRC judges drawn
  windows of 138 of 690, and draws few in the SRAMs' rows: twelve draws of
  release 1.2's layout judged every SRAM's west edge, SRAM 5's only from the
  eleventh ([r18](runs/r18_drc_edges.rst)), and on release 1.3's layout the
  tile of the new NAND2 beside the enable inverter's loads was first drawn by
  the seventh draw ([r20](runs/r20_release.rst)); the router rerouted 38 nets beside
  the change (one on a scan chain, three of lane 3's output bits), which the
  sign-off's timing passed. See [doc/design_review.rst](doc/design_review.rst).
- The release 1.3 bench does not reach `RETRIES`' saturation (16.8 million
  cycles) and does not run a restart in the cycle of the register reset,
  which the ports cannot tell from a later one ([tb/README.rst](tb/README.rst)).
- Mutants that the sign-off's bench cannot catch: two change only the root
  clock gates and are caught by the gate checkers in `tests/run_bench.sh` and
  `tests/run_lane_bench.sh`, which the sign-off's bench may not run; the
  others are listed with their reasons in [tb/README.rst](tb/README.rst).
  On release 1.3 the top's draw has five survivors; lane 4's `rx_clear` out
  of its flush (mutant 96) still passes every run, the one with every
  `rx_clk` stopped across a relock too, because the start load takes each
  lane's read pointer from its write pointer, and lane 2's inverted
  `rx_clear` in its gate enable (mutant 110) is caught only by the gate
  checker.
- Bump arrays: two of the ten offsets of the analysis read 2.35% and 2.76%
  on VDD at SRAM 0 on the release layout; the integration notes state the
  condition.

## Using the repository

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and Python 3 with pytest. The ASAP7 platform is
read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks; both levels' bench, coverage and mutant checks; release 1.3's design, bench and coverage checks on the patched sources; the root clock gate checks; the four-state reset check of both releases; the lane through global placement and stitch with both equivalence proofs and the early sign-off; the floorplan check; the top's early sign-off |
| `make lane-gds lane-views` | the lane from RTL to GDS and its views for the top |
| `make lane-signoff` | the whole sign-off of the lane |
| `make top-gds` | the top from RTL to GDS on the lane's views |
| `make top-signoff` | the whole sign-off of the top, after the lane's |
| `make checks` | the project's own checks on the final layouts, with the lane's hold cells by mode |
| `make signoff` | every level to GDS, release 1.2's top as the start of release 1.3's change, the lane's and the changed top's whole sign-off runs, flat timing and the project's checks on the changed top |
| `make signoff-1.2` | the same for release 1.2's top |
| `make eco-gds`, `make eco-signoff`, `make eco-checks` | release 1.3's change, its sign-off and the project's checks on it ([eco/README.rst](eco/README.rst)) |
| `make handoff` | the hand-off views of the lane and of release 1.3's top into `build/handoff` |
| `make handoff-check` | the hand-off views read as an integrator would |
| `make layout-hashes` | SHA-256 of both levels' final DEF and GDS, the GDS without its dates, to compare a rebuild with a release note |
| `make lane-pin-table` | the lane's pin table in `doc/lane_pins.rst` from its LEF |
| `make help` | the other targets |

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, design review, integration notes, lane pin table |
| `rtl/` | SystemVerilog RTL, one module per file (release 1.2, frozen) |
| `eco/` | release 1.3's patches of the RTL and the benches |
| `tb/` | testbenches and the SRAM's simulation model |
| `model/` | reference model and case generator |
| `tests/` | cases, model checks, bench and reset-check scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in Tcl and the make includes |
| `tools/` | tool-specific scripts and command lines |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |
