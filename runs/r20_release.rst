r20: the release 1.3 run
========================

Release 1.3 was built in a clean clone with an empty ``build/``. The layouts
(``make lane-gds lane-views top-gds eco-gds``, 8 threads) were built from
commit ``177376f``; the clone was then advanced to commit ``f03ed3a``,
whose later commits add the bench patch, documents and records and change no
input of a layout, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt no
layout (it reapplied the patches, whose RTL kept its content stamp, and went
on to the sign-off runs). ``make handoff`` and ``make handoff-check`` followed,
and ``signoff run --release`` ran on both levels.

Release 1.3 is release 1.2's top (run record r17) with the relock change of
run record r19: six new cells in free sites and one spare, 56 nets rerouted,
every start cell in its place. The lane and release 1.2's top were rebuilt
bit for bit, and the changed top repeated the working tree's layout bit for
bit (hashes below).

What changed from release 1.2
-----------------------------

* The sequencer restarts by itself on an ``align_error`` pulse in
  ``SETTLE`` or ``RUN``, and on an acquisition window that closes without
  every lane's marker (:doc:`../doc/spec`, section "Restart after an
  alignment error"). ``ID`` reads 0x504A4311.
* The RTL, bench and reset check changes are patches in ``eco/``, applied to
  a copy under ``build/eco/src``; release 1.2's sources are unchanged.
* The layout change is a base-layer ECO on release 1.2's final, filled
  database: the spares alone missed setup at SS by 265 ps at best (r19).
  Release 1.3 needs every mask layer.

Cells of the change
-------------------

.. code-block:: text

   eco: read_id_bit   on spare_0_ao22x1     at (61.3, 140.0) um, 27.1 um from its place; 1 registers 31.5 to 31.5 um away
   eco: eco_gate_enable_run_n  placed at (233.5, 109.8) um; 28 registers 25.2 to 59.7 um away
   eco: eco_gate_no_restart    placed at (233.6, 126.5) um; 28 registers 8.5 to 43.0 um away
   eco: eco_gate_restart       placed at (233.7, 126.2) um; 17 registers 11.3 to 43.4 um away
   eco: eco_gate_locked_error  placed at (231.6, 131.1) um; 28 registers 2.3 to 36.5 um away
   eco: eco_gate_no_bump       placed at (190.8, 141.1) um; 17 registers 21.7 to 46.5 um away
   eco: eco_gate_keep_settings placed at (191.0, 141.3) um; 17 registers 21.2 to 46.5 um away
   eco: 402758 cells, 6 added, 23 fill cells changed, none moved, removed or resized
   eco: 96762 supply wire shapes unchanged

Results
-------

.. code-block:: text

   SIGNOFF PASS pjc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pjc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   figures: cells_added 6, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56
   PASS flat timing: func slow setup 37.9 ps (tns 0.0), hold 27.8 ps (tns 0.0)
   PASS flat timing: func fast setup 220.6 ps (tns 0.0), hold 9.4 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6228.6 ps (tns 0.0), hold 51.6 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6566.7 ps (tns 0.0), hold 19.4 ps (tns 0.0)
   FAIL utilization: 27.3% of the rows open to logic (target 52% +- 2 points)
   PASS signal routes: 25241 routed nets in build/pjc_top_eco/6_final.def, 0 of them with wires above M7
   PASS slow: core_clk insertion: 501 ps at most over 25558 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 72 ps (limit 100)
   PASS slow: u_lane4 shift offset 39 ps (budget 45 ps within 25 ps)
   PASS fast: u_lane4 shift offset 27 ps (budget 45 ps within 25 ps)
   PASS slow: read: delay 270 ps (limit 700), spread 12 ps (limit 120)
   PASS hold cells: functional mode 516, both modes 613, scan shift alone 97 (limit 150)
   PASS SLVT share: 4.2% of 188902 cells in all levels (limit 32%)
   scan_shift pjc_top: 37 passed, 0 failed
   PASS idle power: 3.2% of full load (limit 12%)
   PASS 21 hand-off views
   SIGNOFF PASS pjc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pjc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make signoff`` ended with ``FAIL make eco-checks``, from the two
utilization lines (``check-floorplan-top-routed`` and
``check-utilization``), which stand in ``signoff/pending``; every other check
passed. The last two lines are ``signoff run --release``: the changed top's
ran in the clean clone, and the lane's in the working tree on the same lane
layout (its DEF hash below). The design is therefore not signed off on the
top's utilization, 27.3% against 52%, and on nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3
   * - setup at SS, hold at FF (sign-off)
     - +37.9 ps, +12.0 ps
     - +37.9 ps, +12.0 ps
   * - change's own worst setup at SS (router's extraction)
     -
     - +32.6 ps (``mark_q[0]`` through the acquisition decode to ``latch``)
   * - static drop, VDD and VSS
     - 1.89%, 1.10%
     - 1.89%, 1.10%
   * - power at TT on the workload
     - 219.8 mW
     - 219.8 mW
   * - placed cells, cell area
     - 21,312, 2,723.6 um2
     - 21,318, 2,724.2 um2
   * - top's starting utilization
     - 27.2%
     - 27.3%
   * - coverage, lines and branches
     - 97.8%, 96.1%
     - 97.8%, 96.1% (patched RTL, patched bench)
   * - mutants caught, all and control
     - 90%, 95%
     - 90%, 90% (27 of 30, 18 of 20)
   * - bench cycles in all runs
     - about 38,000
     - about 51,000

The skew at the top's ``core_clk`` port registers reads 15.1, 13.9 and 13.1 ps
at SS, TT and FF (15.0, 13.8 and 13.1 ps in release 1.2). Every other figure
of the README's table (clock insertion and skew across the hierarchy, shift
offsets, Gray buses, idle power, SLVT, scan, hold cells) is the same as
release 1.2's to the digit shown.

Frozen check and DRC of the change
----------------------------------

The frozen check compared the changed top with release 1.2's final DEF:
placement, clock tree, ports, pins, pin order and outline showed 0 changes,
and V7, M8, V8 and M9 none. The goals bound the change: 6 cells added, 0
removed, resized or moved, 56 nets rerouted (at most 56). The change stage's
own comparison read 96,762 supply wire shapes unchanged; it was seen failing
once in a scratch session that removed one VDD box.

The sign-off's DRC judged 138 of 690 windows. ``scripts/drc_windows.py``
places them: the default draw held the tiles of ``eco_gate_no_restart``,
``eco_gate_restart``, ``eco_gate_locked_error``, ``eco_gate_no_bump`` and
``eco_gate_keep_settings``. Further draws on the same layout in the working
tree (seeds 2 to 7, all passing) added the spare's tile (column 6, row 14,
from seed 2) and the tile of ``eco_gate_enable_run_n`` (column 23, row 11,
in channel 3), which seeds 2 to 5 did not draw and seeds 6 and 7 did. With
the seven draws the DRC judged the tile of every new cell and of the spare.

Hand-off
--------

``make handoff`` wrote 21 views. The top's LEF is release 1.2's, bit for
bit, and so are the lane's LEF and three Liberty views. The top's three
Liberty views differ from release 1.2's, because the rerouted nets include
three of lane 3's output bits and a scan chain's net. ``make handoff-check`` passed at all three corners: each level's constraints
read alone into its netlist, and every ADC, AXI4-Lite and equalizer port and
reset clock of the views within 5 ps better and 75 ps worse than flat timing.
As in release 1.2, ``core_rst_n`` reads up to 39.1 ps worse through the view:

.. code-block:: text

   PASS handoff: pjc_top func constraints read alone, slow corner setup 37.9 ps, hold 37.1 ps
   handoff: core_rst_n max       9     258.69     219.75   -39.05 to  -34.56
   PASS handoff: the slow view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing
   PASS handoff: the typ view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing
   PASS handoff: the fast view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing

Hashes
------

SHA-256 of the release's layouts (``make layout-hashes``, and with
``CHECK_TOP=build/pjc_top_eco`` for the changed top):

.. code-block:: text

   9f8be89d48bc0cd9bd99cf3735c33337c02ca9906a0164d15ab4f68eeb704f4e  build/pjc_lane/6_final.def
   e0852d6f299e76b2f8921d44e7ed3d651bfd5179ec012515781086cc4a02d804  build/pjc_top/6_final.def
   cb80ea31c99e16dd67b2183779092ba2e836468b2ac153db1ba92d6453252c2c  build/pjc_top_eco/6_final.def
   fb79e3377b7dc8c5ca5d8829c5f7282c6f1b6953118d86155c0f463e06758927  build/pjc_lane/6_final.gds
   3ec86173f562514896beaf5ccd213a5ed0d13c8d6d7599979a5792df9d3c6539  build/pjc_top/6_final.gds
   050ee63efe5c389c07c8c602b2624ad308cbe7a4e20aabcc7aa5f5266a80fbd4  build/pjc_top_eco/6_final.gds
   bd2d8ceb2724164611d80e79f75c6a65a4b0f3f78608e781b88559d1e3a9da85  build/pjc_lane/6_final.gds (152 dated records zeroed)
   191acad2a630af1f88f21f14d0c870974586821f6fec9bc28e95dd8fe8c1e459  build/pjc_top/6_final.gds (257 dated records zeroed)
   7f943f40facf68104106c31f899eacdaecaaa4ff2fd6f4e6796e56aa21cfeddd  build/pjc_top_eco/6_final.gds (257 dated records zeroed)

The lane's DEF and GDS without dates and release 1.2's top DEF and GDS
without dates equal run record r17's, so the frozen database that the change
starts from is release 1.2's, bit for bit. The changed top's DEF equals the
working tree's build of the change (``cb80ea31``), on which the ECO's DRC
draws and the lane's release run ran. GDS file hashes differ from build to
build by their dates.

What is open
------------

* The top's starting utilization, 27.3% against 52% (``signoff/pending``),
  so the design is not signed off on that item.
* The metal-only change that was planned could not carry the acquisition
  path (r19); release 1.3 needs every mask layer.
* Mutants 96 and 110 of the top's draw survive; the bench's reasons are in
  :doc:`../tb/README`.
