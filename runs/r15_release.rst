r15: the release 1.1 run
========================

Release 1.1 was built again from a clean checkout of commit ``6708f2f`` with
an empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads
and then ``make handoff`` and ``make handoff-check``. It supersedes the first
build of this release (run record r12, commit ``d5fb8e2``), whose clock misses
the balance stage of run record r14 answers.

A build of commit ``935b290`` ran the same way first. It reproduced the r12
lane and the balanced top of r14 bit for bit, and every sign-off and project
check passed but the outline goal and the top's utilization, except flat
timing in functional mode at FF:

.. code-block:: text

   FAIL flat timing: func fast setup 210.6 ps (tns 0.0), hold -0.2 ps (tns -0.2)

Cause of the flat hold miss
---------------------------

The 16 paths from the lanes' core-chain scan inputs (``scan_in[4k]`` and
``scan_in[4k+1]``) to each lane's first scan flop read -0.16 to +1.27 ps at
FF, flat with the lanes' netlists; every other path had 8.9 ps or more. The
ports count from the mean core_clk arrival, for which the constraints take a
register near the mean (flat, a register of lane 1). Hold then sets that
register's early arrival (277.0 ps at FF) against the late arrival of the
capturing flop (331.3 ps at ``u_lane0/u_filter.est_q[8]``): the two clock paths
share the port, the mux and four trunk stages, but a port's reference earns
no reconvergence credit, so the 5% derates on some 330 ps of clock path stand
between them. The lane's own timing sees only its own tree there, and the
top's timing, with the lanes as views, does not see the lanes' clock paths
behind their pins; neither repair touched these paths. The first build of this release read
0.0 ps of flat hold at FF in functional mode; its path was not recorded.

Fix: one ``BUFx4_ASAP7_75t_R`` ahead of each lane's two core-chain
``scan_in`` pins, placed and routed in the top's ECO stage (commit
``6708f2f``). On the same layout the flat hold at FF came to +9.0 ps, the
worst now the top's axi_clk reset pipe, and setup stayed +35.2 ps at SS.

Results
-------

.. code-block:: text

   SIGNOFF PASS pjc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  clocks       13 of 13 items passed, 448 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 70598 (at most 67500) [open: ...]
   SIGNOFF OPEN pjc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: func slow setup 35.2 ps (tns 0.0), hold 23.9 ps (tns 0.0)
   PASS flat timing: func fast setup 210.6 ps (tns 0.0), hold 9.0 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6138.5 ps (tns 0.0), hold 23.9 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6471.6 ps (tns 0.0), hold 9.0 ps (tns 0.0)
   PASS slow: core_clk insertion: 524 ps at most over 25558 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 54 ps (limit 100)
   PASS hold cells: functional mode 516, both modes 613, scan shift alone 97 (limit 150)
   FAIL utilization: 25.9% of the rows open to logic (target 52% +- 2 points)
   PASS handoff: the slow view times 1264 ports and reset clocks within 5.0 ps better and 75.0 ps worse than flat timing

The lane is bit for bit the lane of run record r12. The top is bit for bit
the layout on which the fix above was tried, so the balance figures of run
record r14 are this layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (r12)
     - This build
   * - lane setup at SS, hold at FF
     - +49.7 ps, +7.6 ps
     - +49.7 ps, +7.6 ps (shift +9.4 ps)
   * - top setup at SS, hold at FF
     - +35.3 ps, +8.2 ps
     - +35.2 ps, +9.0 ps (shift +9.0 ps)
   * - top's core_clk port skew, SS / TT / FF
     - 59.8 / 48.3 / 41.8 ps
     - 25.8 / 22.6 / 20.6 ps
   * - flat timing, func: setup at SS, hold at FF
     - +35.3 ps, 0.0 ps
     - +35.2 ps, +9.0 ps
   * - flat timing, scan_shift: setup at SS, hold at FF
     - +6.17 ns, +9.0 ps
     - +6.14 ns, +9.0 ps
   * - core_clk insertion, SS / TT / FF
     - 599 / 472 ps / not measured
     - 524 / 417 / 359 ps
   * - skew across the hierarchy, SS / TT / FF
     - 128 / 105 ps / not measured
     - 54 / 50 / 49 ps
   * - lanes' core_clk pins, their own trees, SS
     - 295 to 306 ps, 189 to 193 ps
     - 294 to 304 ps, 189 to 193 ps
   * - shift offset at the lanes' pins, SS / TT / FF
     - not measured
     - 58 to 66 / 43 to 50 / 36 to 42 ps (budget 45 ps within 25 ps)
   * - Gray buses, flat, 16 buses at SS
     - not measured
     - 242 ps (write), 270 ps (read), spread at most 12 ps
   * - idle standard-cell power, top / lane
     - not measured
     - 3.2% (4.71 of 147.1 mW) / 2.6% (0.457 of 17.47 mW)
   * - SLVT share, all / top / lane
     - 4.1% / 13.2% / 2.9%
     - 4.2% / 13.3% / 2.9%
   * - static drop, stated map, top
     - 1.91% / 1.11%
     - 1.91% / 1.11% (at SRAM 0 and SRAM 1)
   * - static drop, array moved by half a pitch, top
     - not measured
     - 2.05% / 1.75% (both at SRAM 0)
   * - power at TT on the workload, lane / top
     - 17.4 / 221.0 mW
     - 17.4 / 221.0 mW
   * - top placed cells (sign-off)
     - 23,182
     - 23,097
   * - hand-off check, slow / typical / fast views
     - not run
     - pass at all three

The shifted map was analyzed by the sign-off's ``ir`` check alone on a copy
of ``signoff/pjc_top.toml`` whose ``power.sources`` lines
``scripts/bump_map.py --die 473.688 149.04 --shift 0.5`` wrote, outside the
sign-off. The lane's idle power comes from ``make check-idle-power-lane``,
which ``make signoff`` does not run, on this build's lane. Not run:
``signoff run --release``, because items are pending.

.. figure:: img/r15_top_final.png

   The routed top of release 1.1, with the grid left out of the picture.

