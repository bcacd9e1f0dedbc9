# Oleron-PJC

Oleron-PJC is the pilot-tone sampling-jitter canceller for one ADC of a 400G
coherent receiver DSP. It takes the ADC's 64 samples per core cycle on eight
lanes, each on its own clock, measures the phase drift of a pilot tone at
28/64 of the sample rate, and subtracts the resulting jitter estimate times a
13-tap derivative from every sample. It is built in ASAP7 at 1.125 GHz as
eight hardened lanes (`pjc_lane`) under a top level (`pjc_top`) with eight
128x64 two-port SRAMs.

![Placed top level](runs/img/pjc_top_place.png)

**The design is not signed off.** The lane passes its whole sign-off run. The
top has been routed to GDS and run through the whole sign-off, which still
fails on static IR drop, a few setup and hold paths and clock-to-repeater
slew; those items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column. The lane's figures are
from commit `52dd3fc`, the top's from the run recorded in
[r05](runs/r05_top_route.rst). Every figure rests on the SRAM's typical-only
timing view where it involves the SRAMs, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | top bench `+test=workload` |
| Lane setup, SS, both modes | >= 0 | +35.5 ps | [r04](runs/r04_lane_route.rst) |
| Lane hold, FF, both modes | >= 0 | +10.0 ps | [r04](runs/r04_lane_route.rst) |
| Top setup, SS | >= 0 | -18.4 ps, 5 endpoints (miss) | [r05](runs/r05_top_route.rst) |
| Top hold, FF | >= 0 | -6.8 ps, 2 endpoints (miss) | [r05](runs/r05_top_route.rst) |
| core_clk insertion, lane pin to flop | 240 ps (plan's share) | 179 to 191 ps | [r04](runs/r04_lane_route.rst) |
| core_clk insertion, block pin to any flop | <= 600 ps | top flops 518 ps at SS; flat figure not measured | [r05](runs/r05_top_route.rst) |
| core_clk skew within a lane | <= 80 ps | 11.7 ps | [r04](runs/r04_lane_route.rst) |
| core_clk skew across the hierarchy | <= 100 ps | not measured flat | |
| rx_clk insertion from the lane pin | <= 250 ps | 204 to 218 ps | [r04](runs/r04_lane_route.rst) |
| rx_clk skew at the capture flops | <= 80 ps | 6.5 ps | [r04](runs/r04_lane_route.rst) |
| Gray buses, launch to first synchronizer flop | <= 700 ps | 150 ps write, 127 ps read (lane) | [r04](runs/r04_lane_route.rst) |
| Gray buses, bit spread | <= 120 ps | 16 ps write, 11 ps read (lane) | [r04](runs/r04_lane_route.rst) |
| Idle standard-cell power | <= 12% of full load | 3.8% (5.6 of 145.8 mW, TT, SRAMs left out) | `make check-idle-power` on the routed top of 17:46 |
| SLVT share | <= 32% of cells | lane 2.6% | [r04](runs/r04_lane_route.rst) |
| Static IR drop | lane 1%, top 2% | lane 0.59%; top 9.7% (miss) | [r04](runs/r04_lane_route.rst), [r05](runs/r05_top_route.rst) |
| Lane starting utilization | 58% | 57.2% | [r02](runs/r02_lane_place.rst) |
| Top starting utilization | 52% | 9.6% (miss) | [r03](runs/r03_top_place.rst) |
| Mutants caught, lane / top | 85% and 70% | 93% and 100% / 90% and 95% | CI |
| Coverage, lines and branches | 90% | lane and top pass; top 97.8% and 96.0% | [r05](runs/r05_top_route.rst) |

## Status

Done:

- Specification, interface, floorplan and review table in `doc/`.
- Bit-accurate reference model (`model/`) and its generated cases
  (`tests/cases/`).
- RTL of both levels (`rtl/`), with TAPS set to 13 from the measured cell
  counts ([r01](runs/r01_taps.rst)).
- Top testbench (12 runs) and lane testbench (8 runs); both pass under
  sign-off's bench, coverage and mutant checks. Four-state reset check.
- Constraints by level and mode (`constraints/`); synthesis, floorplan, power
  grid, scan, placement, clock trees, routing, ECO and GDS of both levels;
  views of the lane for the top.
- Whole sign-off of the lane: SIGNOFF PASS. Whole sign-off of the top: run,
  with the misses above.
- The project's own checks in `scripts/` (floorplan, utilization, SLVT, scan
  shift, Gray buses, clock trees), each seen to fail on a bad input.

Open:

- Top: static IR drop, the last setup and hold paths, slew after repeaters,
  the flat insertion-delay and skew figures across the hierarchy, the 16 Gray
  buses measured flat, and the top's starting utilization.
- The lane-level idle-power check compares whole runs, and the lane bench's
  idle run holds a spell of traffic, so it reads 35.2%; the lane bench needs
  window figures.
- RTL freeze has not been declared.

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
| `make top-place` | the top through placement on the lane's views |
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
