r06: top power grid and the first passing sign-off of the top
=============================================================

The top of r05 missed its 2% share of the static drop by a wide margin, and a
few setup and hold paths. This run changed the top's power grid and the ECO
stage's hold margin, rebuilt the top from its floorplan on the same synthesized
netlist and lane views, and ran the whole sign-off of ``signoff/pjc_top.toml``
on the result. It gave SIGNOFF PASS. The layout comes from commit ``594dffb``,
whose RTL is that of commit ``935d283``.

Cause
-----

The IR analysis draws the whole current of a macro at a single point of its
supply pins. The r05 layout after the slew repair of commit ``29c24f4`` read
5.44% on VDD and 4.34% on VSS with five feed points along the M9 strap under
each bump (the r05 record's 8.9% was read with one point beside each bump).
Read off the drop map of that run (``ir/VDD.voltage.csv``), the cells around
each SRAM sat within 6 mV of the
supply while the SRAM's own point dropped 38 mV. Each SRAM counts with
8.7 mW there, its Liberty power at the workload (6.1 mW) plus the 2.5 mW that
the specification assumes for IR analysis, and its point was fed through the
0.12 um M5 straps of its macro grid only, down from the channel's M6 straps
10.8 um apart. The point of each lane, with 18 mW, dropped 8 to 14 mV.

Trial grids were then analyzed outside the flow on that routed database, each
rebuilt with the grid generator and solved by the same static solver with the
sign-off's feed points and instance powers, before any layout run:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop, VDD
     - Worst point
   * - r05 grid
     - 5.5%
     - SRAM
   * - M6 and M7 straps over each SRAM
     - 2.0%
     - lane 0
   * - and M7 at 5.4 um over the die
     - 1.5%
     - lane 0
   * - and M8 at 5.4 um
     - 1.0%
     - lane 0

The grid generator warned that long M8 straps need 1 um of spacing, so M8 is
at 6 um in the layout (1.1% in the trial analysis).

The hold misses of the first layout with the new grid were on the lanes'
``ps_i`` and ``ps_q`` outputs into the estimator's partial-sum registers. The
router's extraction read them 16 ps better than sign-off's (+12.6 against
-3.5 ps at FF), so the ECO stage's hold margin went from 12 to 20 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - DRC
     - Area (um2)
     - Cells
   * - place
     - +1.8
     - 0
     - +9.0 (ideal clocks)
     -
     - 2,035
     - 15,408
   * - clock tree
     - -231.4
     - -4,621.3
     - -47.9
     -
     - 2,079
     - 15,656
   * - repair
     - +39.9
     - 0
     - -26.0
     -
     - 2,064
     - 15,709
   * - global route
     - +16.5
     - 0
     - +9.4
     -
     - 2,511
     - 20,768
   * - final (ECO)
     - +30.7
     - 0
     - +20.5
     - 0
     - 2,519
     - 20,863

Area is the top's own standard cells, and cells count fill and taps from
global route on. The figures are the flow's own, on the router's extraction.

Whole sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 with ``29c24f4``
     - r06
   * - Drop, VDD
     - 5.44%
     - 1.08%
   * - Drop, VSS
     - 4.34%
     - 1.46%
   * - Setup, SS
     - +17.0 ps
     - +32.0 ps
   * - Hold, FF
     - +0.5 ps
     - +4.4 ps
   * - Pins over the slew limit
     - 0
     - 0
   * - Power, TT
     - 222.7 mW
     - 223.4 mW

Excerpt of the run's report::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 1.0789 % (at most 2), 7.55 mV at clkbuf_leaf_3__04058_
        drop/VSS 1.458 % (at most 2), 10.2 mV at hold7285
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
        27 of 30 caught (1 proved equivalent), control 19 of 20
  PASS  levels       build/signoff/pjc_lane/report.json says PASS
  SIGNOFF PASS pjc_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The run wrote the top's rows of ``runs/signoff.csv`` (``--record``).

Hold margin of 35 ps
--------------------

A review of the grid and clock changes timed the r06 layout flat, with the
lanes' netlists under their instances and the top extracted as the clock
checks extract it. The lanes' ``ps_i`` and ``ps_q`` outputs into the
estimator's partial-sum registers then missed hold by up to 5.3 ps at FF
(tns -15.5 ps), 26 ps worse than the router read them, although sign-off
with the lanes' views passed them at +4.4 ps. ``make top-flat-timing`` now
extracts the top itself, and the ECO stage's hold margin went from 20 to
35 ps (commit ``e4da6fa``). Only the ECO and later stages were run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 20 ps (``594dffb``)
     - Margin 35 ps (``e4da6fa``)
   * - Sign-off setup, SS
     - +32.0 ps
     - +31.7 ps
   * - Sign-off hold, FF
     - +4.4 ps
     - +11.3 ps
   * - Flat hold, FF, func
     - -5.3 ps
     - +10.1 ps
   * - Flat setup, SS, func
     - +35.5 ps
     - +35.5 ps
   * - Cells (fill and taps included)
     - 20,863
     - 21,260

The flat clock, Gray-bus, scan-shift and idle-power figures did not change.
The whole sign-off ran again on this layout and wrote the top's rows of
``runs/signoff.csv`` again.

A clean clone of commit ``ed5cc91`` rebuilt both levels from RTL to GDS in
14 minutes with DEF files identical to those of the ``594dffb`` run. Brought
to ``11031a6``, whose changes touch no layout input, its ``make signoff`` gave
SIGNOFF PASS at both levels, the same flat and check figures, and the two
misses of ``signoff/pending`` (59 minutes in all). That clone's flat timing
still read the router's extraction of the top.

Left open
---------

* Four mutants survived (numbers 2, 9, 20 and 96 of the run's draw). None
  changes a port in any bench run, and two are proved equivalent; the
  testbench page gives each one's reason.
* The top's starting utilization stays at 9.4% against 52%
  (``top_utilization`` in ``signoff/pending``), and the lane pins see
  core_clk 360 to 386 ps after the block pin at SS against the plan's 320 ps
  (``clock_top_share``).
* The drop figure rests on each rail having its own 50 um bump array. Shared
  by both rails as a checkerboard, the same sites read 2.18% on VDD in an
  analysis outside sign-off.
* The SRAMs are black boxes with a typical-only timing view, so their paths,
  power and drop are estimates.

.. image:: img/pjc_top_final.png
   :width: 600
