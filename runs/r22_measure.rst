r22: the bench scripts' file lists, CI time, and release 1.4's figures
=====================================================================

Release 1.4's layouts (run record r21) were not rebuilt for this record. The
runs below read them as they stand in ``build/``, whose final DEF hashes are
still r21's (``ae29076c...`` for the lane and ``9ed36532...`` for the top).

Lane filter at 5, 9 and 13 taps
-------------------------------

Since release 1.4 the lane's design file lists the patched copy of its
sources (``build/eco/src/rtl/...``). ``tests/run_lane_taps.sh`` still looked
for ``rtl/pjc_pkg.sv`` in that list and stopped before it built anything,
and no CI target ran it. The script now makes the patched copy, changes
``TAPS`` in a copy of whichever listed file is named ``pjc_pkg.sv``, and
fails if the list holds none or more than one. The top bench, lane bench and
four-state scripts took their gate checkers or bench from fixed folders and
now take them from the folder of the bench files that the design file lists.

.. code-block:: text

   c59e903:  FAIL setup: no file list with rtl/pjc_pkg.sv through signoff/pjc_lane.toml
             0 passed, 1 failed
   d138a6f:  PASS taps=5  [filter] 2000 corrected words, 0 errors
             PASS taps=9  [filter] 2000 corrected words, 0 errors
             PASS taps=13  [filter] 2000 corrected words, 0 errors
             3 passed, 0 failed

CI time
-------

CI of ``c59e903`` in a clean clone took 2269 s, over its 20 minutes. Run
again on an idle machine, the top's mutant check took 869 s and its bench and
coverage 452 s, and each of the four builds of the top bench spent about six
minutes compiling one C++ function of about 131,000 lines: the bench's main
process, into which the simulator's compiler inlines every task of every
run. ``eco/tb_split.patch`` starts each run in a process of its own once the
case is loaded. Built with the sign-off's command, the bench then compiled in
63 s (largest C++ file 2.4 MB instead of 8.9 MB), and all twelve runs printed
the same log as before, line for line. ``.ci/run`` now runs the CI targets
side by side, with the top's mutant check first.

.. list-table::
   :header-rows: 1

   * - Step
     - ``c59e903``, one target at a time
     - ``7937d1e``, six side by side
     - ``2876752``, six side by side
   * - top bench and coverage
     - 452 s
     - 170 s
     - 175 s
   * - top mutants
     - 869 s
     - 705 s
     - 572 s
   * - whole CI
     - 2269 s
     - 711 s
     - 579 s

The second column's CI ran while a sign-off ``ir`` run shared the machine.
It gave the same coverage (97.7% of lines and 96.1% of branches at the top)
and the same mutant figures and survivors as r21 at both levels. The third
ran alone in a clean clone, with the two bench cases below: coverage as
before, top mutants 90% of all and 95% of control (survivors 1, 8, 21 and
97), lane mutants 93% and 95% (survivors 13, 30 and 98).

Figures measured on the release layouts
---------------------------------------

.. code-block:: text

   make handoff-arrival
   arrival slow: core_clk mean at the block's registers 438.9 ps
   arrival typ: core_clk mean at the block's registers 348.3 ps
   arrival fast: core_clk mean at the block's registers 299.7 ps
   arrival slow: rx_clk0 at the pin of u_lane0 28.5 ps
   arrival slow: rx_clk7 at the pin of u_lane7 245.0 ps

   signoff run signoff/pjc_top.toml --only ir      VDD 1.89 %, VSS 1.11 %
   signoff run signoff/pjc_lane.toml --only ir     VDD 0.52 %, VSS 0.53 %

   make check-idle-power
     idle: 5.231 mW in standard cells
     workload: 148.437 mW in standard cells
   PASS idle power: 3.5% of full load (limit 12%)
   make check-idle-power-lane
     idle: 0.547 mW in standard cells
     workload: 17.654 mW in standard cells
   PASS idle power: 3.1% of full load (limit 12%)

   make check-scan-top
   PASS chain lengths: 43035 stages in all, 43035 scan flops in the netlist

``make handoff-arrival`` is new. It reads the hand-off netlist, parasitics and
the lane's view of one corner, as an integrator would, and prints the mean
arrival from which the port budgets count. Its run with an empty hand-off
folder failed at every corner. The ``ir`` runs, each with its own output
folder, also gave each SRAM's power in the analysis, 8.39 to 8.73 mW.
``check-idle-power`` and ``check-scan-top`` ran with the final layouts held
as they are (``make -o``).

Drop with the bump array moved
------------------------------

The sign-off's ``ir`` check ran alone on copies of ``signoff/pjc_top.toml``
whose ``power.sources`` lines ``scripts/bump_map.py --die 452.358 149.04
--shift-x X --shift-y Y`` wrote, outside the sign-off, each copy with its own
output folder, two at a time.

.. list-table::
   :header-rows: 1

   * - Shift in x, y (pitches)
     - Whole pads
     - VDD, release 1.2 (r17)
     - VDD, release 1.4
     - VSS, release 1.2 (r17)
     - VSS, release 1.4
   * - 0, 0 (sign-off)
     - 27
     - 1.89%
     - 1.89%
     - 1.10%
     - 1.11%
   * - 0.5, 0.5
     - 18
     - 2.09%
     - 2.10%
     - 1.74%
     - 1.75%
   * - 0.5, 0
     - 27
     - 1.94%
     - 1.94%
     - 1.52%
     - 1.52%
   * - 0, 0.5
     - 18
     - 1.91%
     - 1.86%
     - 1.55%
     - 1.55%
   * - -0.5, 0
     - 27
     - 1.94%
     - 1.95%
     - 1.44%
     - 1.45%
   * - 0, -0.5
     - 18
     - 2.25%
     - 2.26%
     - 1.33%
     - 1.40%
   * - 0.25, 0.25
     - 27
     - 1.80%
     - 1.80%
     - 1.24%
     - 1.25%
   * - 0.25, -0.25
     - 27
     - 1.88%
     - 1.88%
     - 1.20%
     - 1.31%
   * - 0.5, -0.5
     - 18
     - 2.35%
     - 2.36% (over 2.3%)
     - 1.54%
     - 1.54%
   * - -0.25, -0.25
     - 24
     - 2.76%
     - 2.78% (over 2.3%)
     - 1.96%
     - 1.97%

The two offsets over the top's 2.3% fail the ``ir`` check, as on release 1.2,
and both have their lowest node at SRAM 0 (``u_ram0.u_mem``, x = 5.5 um). With
a lane's 0.52% they read 2.88% and 3.30% against the 3% of a rail.

Top mutants
-----------

Two cases at the end of the ``deskew`` run (``eco/tb_two_clears.patch``) drive
the clear handshake into ``RELEASE`` with a stopped lane: lane 7 stopped
across a retry, and lane 4 given one ``rx_clk`` edge in a ``CLEAR``. The
sign-off's mutant check of the top, run on them with its own output folder,
catches mutants 94 and 102 (first errors in :doc:`../tb/README`):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 729 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 97 survives. Every port of the RTL and of a copy with the mutant in
lane 4 alone was compared in every core cycle over the twelve runs and 90
runs of a scratch copy of the bench with core resets around stops of lane
4's ``rx_clk``, and none differed. Top mutant 1, applied by hand to lane 7 of
a copy of the patched RTL, fails the idle run of ``tests/run_bench.sh`` on
its gate checker.

20 MHz jitter
-------------

The known limitations of the specification give the share of 20 MHz jitter
that the estimate removes, which no run of the project had measured. The new
model check ``test_jitter_removed_at_20_mhz`` reads 43.6% and 44.3% at
``LP_SHIFT`` 2 and 24.5% and 25.1% at 3, for 0.06 and 0.1 sample periods,
and holds each to the specification's figure within 3 points. It failed with
the two figures swapped.

What was not run
----------------

The layouts were not rebuilt, and neither whole sign-off nor ``signoff run
--release`` ran again. The sign-off's bench, coverage and mutant checks ran
on the changed bench only in CI and in the mutant run above, and its
gate-level simulation did not run on it. Mutant 97 has no proof.
