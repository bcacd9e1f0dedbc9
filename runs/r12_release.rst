r12: the release 1.1 run
========================

Release 1.1 was built from a clean checkout of commit ``d5fb8e2`` with an
empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads and
then ``make handoff`` and ``make handoff-check``. Two earlier attempts from
commits ``1d34605`` and ``7096059`` were stopped to take in the grid of run
record r13 and a balance of the chain heads; the second reached the top's
sign-off with the same result as this run.

.. code-block:: text

   SIGNOFF PASS pjc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  clocks       11 of 13 items passed, 480 s
           fail port_skew/func/SS/core_clk: 0.059834 ns (at most 0.044445), u_regfile.errors[16]$_DFF_P_/CLK at 0.5485, mean 0.4886; 1 of 2 port registers over
           fail port_skew/func/TT/core_clk: 0.048251 ns (at most 0.044445), u_regfile.errors[16]$_DFF_P_/CLK at 0.4346, mean 0.3864; 1 of 2 port registers over
           fail die_area_um2: 70598 (at most 67500)
   SIGNOFF FAIL pjc_top (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r09)
     - Release 1.1
   * - lane setup at SS, hold at FF
     - +44.5 ps, +9.2 ps
     - +49.7 ps, +7.6 ps (shift +548.2 ps, +9.4 ps)
   * - top setup at SS, hold at FF
     - +27.2 ps, +20.8 ps
     - +35.3 ps, +8.2 ps (shift +5.54 ns, +8.2 ps)
   * - static drop, stated map
     - lane 0.51%/0.50%, top 2.17%/1.31%
     - lane 0.52%/0.50%, top 1.91%/1.11% (at SRAM 0 and SRAM 1)
   * - power at TT on the workload
     - lane 17.9 mW, top 222.7 mW
     - lane 17.4 mW, top 221.0 mW
   * - top die
     - 73,029 um2
     - 70,598 um2
   * - top placed cells
     -
     - 23,182

Cause of the port skew
----------------------

The top's only core_clk registers with a functional port budget are the
heads of its chains 32 and 33 behind ``scan_in[32]`` and ``scan_in[33]``.
The stitch puts them in different parts of the strip, so they hang on
different taps' local trees. The flow brings the earlier head to the later
one with delay cells, judged on global routes priced as the trunks were
extracted, which put them 18.3 ps apart at SS and added none. Extracted, they
are 548.5 and 428.7 ps after the pin, 120 ps apart. The same mismatch between
the global routes and the extracted wires shows in the taps' spread
(run record r11). The fix that was not built is a balance of the taps and
the heads on the routed top's extracted wires, as a scripted ECO stage.

Flat timing and the project's checks
------------------------------------

.. code-block:: text

   PASS flat timing: func slow setup 35.3 ps (tns 0.0), hold 24.1 ps (tns 0.0)
   PASS flat timing: func fast setup 210.6 ps (tns 0.0), hold 0.0 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6173.3 ps (tns 0.0), hold 24.1 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6490.5 ps (tns 0.0), hold 9.0 ps (tns 0.0)
   PASS hold cells: functional mode 516, both modes 613, scan shift alone 97 (limit 150)
   PASS slow: core_clk insertion: 599 ps at most over 25558 registers (limit 600)
   FAIL slow: core_clk skew across the hierarchy: 128 ps (limit 100)
   FAIL typ: core_clk skew across the hierarchy: 105 ps (limit 100)
   PASS SLVT share: 4.1% of 190766 cells in all levels (limit 32%)
   FAIL utilization: 25.9% of the rows open to logic (target 52% +- 2 points)
   FAIL chains: 32 of 35 whole, each on one tree as the flow stitches it; scan_in[32] ends nowhere after u_deskew.offsets[33]$_DFFE_PP_

The chain failure was the floorplan check's tracer, which followed buffers
but not the repair's inverter pairs on ``scan_mode``; commit ``4c69c07``
fixes it, and the fixed check passes all 35 chains and 2,347 scan flops on
this run's placement. The scan shift simulation passed both levels' chains.

The trunks' balance on global routes missed the extracted wires on this
layout as it did at 13 um in run record r11: the lanes' pins came at 295 to
306 ps at SS, the furthest register at 599 ps, and the skew across the
hierarchy reached 128 ps at SS and 105 ps at TT, over the specification's
100 ps. The 15 um attempt t8, with the lane built at 4 threads, had 528 ps
and 73 ps. A balance on the routed top's extracted wires is the fix.

Not finished when this record was written: the shift offsets and the FF
corner of ``make check-clocks-top``, the top's flat Gray buses, the idle
power runs, ``make handoff`` and ``make handoff-check`` of this run.

