r23: release 1.4 rebuilt in a clean clone
=========================================

A clean clone of commit ``2876752``, with an empty ``build/`` and an empty
``HOME``, ran ``make lane-gds lane-views top-gds`` at 8 threads (40 min 34 s),
then ``make layout-hashes``, ``make signoff`` and ``make handoff
handoff-check``. The clone's layout inputs are those of commit ``54d5f71``,
from which r21's layouts were built in the working tree. Its bench is the
later one, with each run in a process of its own and the two cases of the
``deskew`` run added since r21 (run record r22).

Layouts
-------

Both levels came out bit for bit as in r21:

.. code-block:: text

   ae29076c875914e1af674d23e6f8fa566e27d0169b32c99b4b400ff7921307fb  build/pjc_lane/6_final.def
   9ed3653208c784a2c9bf33305fcbee7f25c7c1036f40d6e691c8ef5727e08165  build/pjc_top/6_final.def
   34474847432efbc226eba718facd434eab68d2fdf20615f05a72f5625280f268  build/pjc_lane/6_final.gds (142 dated records zeroed)
   fbd6704826f09cacd8e3caba5e6deac08f3c44223401b55e8462b245822800dc  build/pjc_top/6_final.gds (275 dated records zeroed)

The top's placed, clock-tree and routed DEFs also equal r21's. The top's
timing ECO, which did not converge in one of r21's four builds, converged here
as it did in r21's release build.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 561 s
   SIGNOFF PASS pjc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  bench        25 of 25 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 1594 s
   SIGNOFF PASS pjc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat timing: func slow setup 39.3 ps (tns 0.0), hold 20.3 ps (tns 0.0)
   PASS flat timing: func fast setup 244.2 ps (tns 0.0), hold 9.3 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6216.6 ps (tns 0.0), hold 55.8 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6569.9 ps (tns 0.0), hold 17.8 ps (tns 0.0)
   FAIL utilization: 27.1% of the rows open to logic (target 52% +- 2 points)
   PASS slow: core_clk insertion: 480 ps at most over 25662 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 67 ps (limit 100)
   PASS hold cells: functional mode 470, both modes 518, scan shift alone 48 (limit 150)
   PASS SLVT share: 4.5% of 189897 cells in all levels (limit 32%)
   PASS chain lengths: 43035 stages in all, 43035 scan flops in the netlist
   PASS idle power: 3.5% of full load (limit 12%)
   FAIL make checks

``make checks`` failed only on the two utilization lines of the top
(``check-floorplan-top-routed`` and ``check-utilization``), which stand in
``signoff/pending``, as in r21. The other 296 of the 299 PASS and FAIL
lines of ``make signoff`` are passes, and it took 108 min 37 s after the
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r23
   * - lane setup at SS, hold (sign-off)
     - +47.2 ps, +8.9 ps at FF
     - +47.2 ps, +8.9 ps at FF
   * - top setup at SS, hold at FF (sign-off)
     - +39.3 ps, +18.0 ps
     - +39.3 ps, +18.0 ps
   * - drop, lane and top (worst rail)
     - 0.53%, 1.89%
     - 0.53%, 1.89%
   * - power at TT on the workload, lane and top
     - 17.6 mW, 222.1 mW
     - 17.6 mW, 222.1 mW
   * - coverage, lines and branches, lane and top
     - 99.2% and 96.6%; 97.7% and 96.1%
     - 99.2% and 96.6%; 97.7% and 96.1%
   * - mutants caught, all and control, lane and top
     - 93% and 95%; 90% and 85%
     - 93% and 95%; 90% and 95%

The top's control mutants rise from 85% to 95% because the two new cases
catch mutants 94 and 102. The survivors are the lane's 13, 30 and 98 and
the top's 1, 8, 21 and 97, with the reasons in :doc:`../tb/README`.

Hand-off
--------

``make handoff`` wrote 21 views, and ``make handoff-check`` passed at all
three corners, with the same worst slacks as r21 (for example ``core_rst_n``
at the typical corner, 462.41 ps flat and 433.00 ps through the view).
``make handoff-arrival`` on the clone's views gave r22's arrivals to the
last digit (``core_clk`` 438.9, 348.3 and 299.7 ps).

.. code-block:: text

   PASS 21 hand-off views
   PASS handoff: pjc_top func constraints read alone, slow corner setup 39.3 ps, hold 59.3 ps
   PASS handoff: the slow view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing
   PASS handoff: the typ view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing
   PASS handoff: the fast view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing

The layouts are r21's, so their picture is r21's:

.. image:: img/r21_top_final.png

What was not run
----------------

``signoff run --release`` was not run, because the top's utilization stands
in ``signoff/pending``.
