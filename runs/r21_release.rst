r21: the release 1.4 run
========================

Release 1.4 repairs the relock after a stopped ``rx_clk``. Its RTL is
release 1.3's with ``eco/rtl_relock.patch`` applied after ``eco/rtl.patch``,
and it changes the lane, so both levels were built anew in the working tree
with an empty ``build/`` (``make lane-gds lane-views top-gds``, 8 threads)
from the sources of commit ``54d5f71``, whose later commits change no input of
a layout. The whole sign-off of both levels (``signoff run ... --record``),
``make top-flat-timing``, ``make -k checks``, ``make handoff`` and ``make
handoff-check`` ran on those layouts. The layouts were not rebuilt in a clean
clone for this record. CI (``.ci/run`` with an empty ``HOME``) passed in a
clean clone of commit ``d879706``, in 43 minutes, while both sign-off runs
shared the machine.

Cause and fix
-------------

Two faults showed when ``rx_clk`` stops, as in an ADC relink. A stopped
lane's read pointer circles its 32 words, so its stale marker comes back every
32 cycles. Release 1.3 took any agreeing round at any distance from the last,
so with every clock stopped the replays kept the canceller locked, and a
restart locked again on them. The deskew controller now takes a round only
exactly 256 cycles after the latest marker, fails the check on anything else
or after 300 cycles without a marker, and pulses ``align_error`` after lock.

The start load took whatever the synchronized write pointer showed, and
``cfg_clear`` reached the write side only on ``rx_clk`` edges, so a restart
could lock on a buffer that no clear reached, with its reader at or past its
writer. Each clear is now a handshake: the lane holds the clear level until
its write pointer reads 0 twice, holds the start load until the write side has
written more than ``EB_BASE`` words after the clear, and until its deskew step
takes the start back and clears again when the pointer stops for four cycles
(design review R8-1). A first form of the handshake echoed the clear through
a new synchronizer, which the locked lane constraints do not bound: the lane
passed its own sign-off, but flat timing read a hold slack of -132.8 ps on
that crossing (``u_lane0/u_ctrl.u_clear_echo_sync.meta``, FF). The handshake
now reads the flush from the Gray write pointer and keeps the clear level on
``u_ctrl.clear_q``, so no crossing is added (R8-2).

Layout runs
-----------

Both levels were built once for each form of the RTL, with the same flow and
settings. The top met timing at the router's extraction in three of the four
builds; in the fourth, whose RTL was then replaced, the routed timing ECO still
had 664 router violations after ten minutes and was stopped. The final stage
rows of the release build, lane and top, on the router's extraction:

.. code-block:: text

   stage 6_final cells 20814 area 3516.2 | func_slow setup 43.3 tns 0.0 hold 11.9 tns 0.0 | func_fast setup 192.8 tns 0.0 hold 9.7 tns 0.0
   stage 6_final cells 23401 area 53531.5 | func_slow setup 32.5 tns 0.0 hold 60.3 tns 0.0 | func_fast setup 242.0 tns 0.0 hold 21.4 tns 0.0

Results
-------

.. code-block:: text

   SIGNOFF PASS pjc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 2797 s
   SIGNOFF PASS pjc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: func slow setup 39.3 ps (tns 0.0), hold 20.3 ps (tns 0.0)
   PASS flat timing: func fast setup 244.2 ps (tns 0.0), hold 9.3 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6216.6 ps (tns 0.0), hold 55.8 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6569.9 ps (tns 0.0), hold 17.8 ps (tns 0.0)
   FAIL utilization: 27.1% of the rows open to logic (target 52% +- 2 points)
   PASS utilization: 57.5% of the rows open to logic (target 58% +- 2 points)
   PASS slow: core_clk insertion: 480 ps at most over 25662 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 67 ps (limit 100)
   PASS slow: u_lane2 shift offset 64 ps (budget 45 ps within 25 ps)
   PASS slow: u_lane4 shift offset 43 ps (budget 45 ps within 25 ps)
   PASS slow: read: delay 277 ps (limit 700), spread 13 ps (limit 120)
   PASS hold cells: functional mode 470, both modes 518, scan shift alone 48 (limit 150)
   PASS SLVT share: 4.5% of 189897 cells in all levels (limit 32%)
   PASS idle power: 3.5% of full load (limit 12%)
   PASS idle power: 3.1% of full load (limit 12%)   (make check-idle-power-lane)
   PASS 21 hand-off views

``make -k checks`` failed only on the two utilization lines of the top
(``check-floorplan-top-routed`` and ``check-utilization``), which stand in
``signoff/pending``. The design is therefore not signed off on the top's
utilization, 27.1% against 52%, and on nothing else. ``signoff run
--release`` was not run for this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - Release 1.4
   * - lane setup at SS, hold at FF (sign-off)
     - +49.7 ps, +7.6 ps
     - +47.2 ps, +8.9 ps
   * - top setup at SS, hold at FF (sign-off)
     - +37.9 ps, +12.0 ps
     - +39.3 ps, +18.0 ps
   * - flat timing, func: setup at SS, hold at FF
     - +37.9 ps, +9.4 ps
     - +39.3 ps, +9.3 ps
   * - core_clk insertion and skew across the hierarchy at SS
     - 501 ps, 72 ps
     - 480 ps, 67 ps
   * - top static drop (worst rail)
     - 1.89%
     - 1.89%
   * - power at TT on the workload, lane and top
     - 17.4 mW, 219.8 mW
     - 17.6 mW, 222.1 mW
   * - top's placed cells, cell area
     - 21,318, 2,724.2 um2
     - 23,385, 2,911.4 um2
   * - top's starting utilization
     - 27.3%
     - 27.1%
   * - lane's registers, scan flops in its chains
     - 5,073 in the chains
     - 5,106, 5,086 in the chains
   * - coverage, lines and branches, lane and top
     - 100% and 97.1%; 97.8% and 96.1%
     - 99.2% and 96.6%; 97.7% and 96.1%
   * - mutants caught, all and control, lane and top
     - 93% and 100%; 90% and 90%
     - 93% and 95%; 90% and 85%

Bench and mutants
-----------------

Every new bench case fails on release 1.3's RTL and passes on release 1.4's;
:doc:`../tb/README` quotes the first failing check of each. The top bench's
twelve runs simulate about 65,600 cycles. The lane's draw leaves mutants 13
(as in release 1.3), 30 and 98 alive; the reasons stand in the lane section
of :doc:`../tb/README`.

Hand-off
--------

``make handoff`` wrote 21 views, and ``make handoff-check`` passed at all
three corners: each level's constraints read alone into its netlist, and
every port and reset clock of the views within 5 ps better and 75 ps worse
than flat timing.

.. code-block:: text

   PASS handoff: pjc_top func constraints read alone, slow corner setup 39.3 ps, hold 59.3 ps
   PASS handoff: pjc_lane func constraints read alone, slow corner setup 47.2 ps, hold 11.3 ps

Hashes
------

SHA-256 of the release's layouts (``make layout-hashes``):

.. code-block:: text

   ae29076c875914e1af674d23e6f8fa566e27d0169b32c99b4b400ff7921307fb  build/pjc_lane/6_final.def
   9ed3653208c784a2c9bf33305fcbee7f25c7c1036f40d6e691c8ef5727e08165  build/pjc_top/6_final.def
   34474847432efbc226eba718facd434eab68d2fdf20615f05a72f5625280f268  build/pjc_lane/6_final.gds (142 dated records zeroed)
   fbd6704826f09cacd8e3caba5e6deac08f3c44223401b55e8462b245822800dc  build/pjc_top/6_final.gds (275 dated records zeroed)

The top's die is release 1.3's, 452.358 by 149.04 um, and the lane's 46.656
by 129.6 um.

What is open
------------

* The top's starting utilization, 27.1% against 52% (``signoff/pending``).
* The stops that the lanes do not see, in the specification's known
  limitations: after the deskew step a stop whose length is a multiple of 32
  cycles passes the marker checks, and a stop shorter than four cycles before
  it is not seen.
* The layouts were not repeated in a clean clone, so this record gives no
  rebuild comparison; ``signoff run --release`` was not run.
