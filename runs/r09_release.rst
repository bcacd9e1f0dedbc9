r09: the release run
====================

Release 1.0 was built from a clean checkout of commit ``84d11d3`` with an empty
``build/``, by ``make signoff`` at 8 threads and then ``make handoff`` and
``make handoff-check`` at 4. The run took about 80 minutes on this
machine, most of it in the top's sign-off and the idle-power simulations.

It reproduced the layouts of run record r08 exactly: the top's routed DEF has
the same SHA-256 as r08's (``8d097ac9...``), and both sign-off runs gave the
same figures, which their ``record`` checks compared with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pjc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pjc_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   fail die_area_um2: 73028 (at most 67500)
   PASS flat timing: func slow setup 26.3 ps (tns 0.0), hold 27.3 ps (tns 0.0)
   PASS flat timing: func fast setup 248.6 ps (tns 0.0), hold 9.2 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6027.2 ps (tns 0.0), hold 54.1 ps (tns 0.0)
   PASS slow: core_clk insertion: 588 ps at most over 25558 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 48 ps (limit 100)
   PASS chain lengths: 42931 stages in all, 42931 scan flops in the netlist
   PASS idle power: 3.8% of full load (limit 12%)
   PASS SLVT share: 3.6% of 192931 cells in all levels (limit 32%)
   FAIL utilization: 19.7% of the rows open to logic (target 52% +- 2 points)
   FAIL make checks

``make signoff`` ran every step and exited non-zero on the project's checks,
of which 268 lines passed and one check failed twice, the top's starting
utilization (``check-floorplan-top`` and ``check-utilization``), the miss that
stands in ``signoff/pending``. Every other figure equals r08's.

``make handoff`` wrote all 21 views (``PASS 21 hand-off views``), and ``make
handoff-check`` passed: each level's netlist constraints read alone in both
modes, and the top's view timed all 1,254 ADC, AXI4-Lite and equalizer ports
within 5 ps better and 75 ps worse than flat timing at the slow, typical and
fast corners.

``signoff run --release`` was not run at either level, because the top's
outline and starting utilization stand in ``signoff/pending``.
