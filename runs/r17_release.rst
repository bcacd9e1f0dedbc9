r17: the release 1.2 run
========================

Release 1.2 was built from a clean checkout of commit ``ccdfaf1`` with an
empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads and
then ``make handoff``, ``make handoff-check`` and
``make check-idle-power-lane``. It takes the floorplan of run record r16 to
the outline: the top's die is 452.358 x 149.040 um (67,419 um2) against the
specification's 67,500 um2, and the lane is that of release 1.1.

A build of commit ``92aa86b`` ran the same way first. Its layouts are those
of this build (hashes below), and its floorplan check failed one item that
could no longer run, because the flow has no channel limit any more:

.. code-block:: text

   FAIL keep-outs: cannot run: 'the flow sets no channel_limit'

Commit ``ccdfaf1`` drops that item; the built channels are still held to
12 um by the channel width item. The drop analysis at the offsets of the
bump array (below) ran on that first build.

Results
-------

.. code-block:: text

   SIGNOFF PASS pjc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1083 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pjc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: func slow setup 37.9 ps (tns 0.0), hold 27.8 ps (tns 0.0)
   PASS flat timing: func fast setup 220.6 ps (tns 0.0), hold 9.4 ps (tns 0.0)
   PASS flat timing: scan_shift slow setup 6229.2 ps (tns 0.0), hold 51.6 ps (tns 0.0)
   PASS flat timing: scan_shift fast setup 6566.9 ps (tns 0.0), hold 19.4 ps (tns 0.0)
   FAIL utilization: 27.2% of the rows open to logic (target 52% +- 2 points)
   PASS signal routes: 25234 routed nets in build/pjc_top/6_final.def, 0 of them with wires above M7
   check_floorplan top: 17 passed, 1 failed
   PASS slow: core_clk insertion: 501 ps at most over 25558 registers (limit 600)
   PASS slow: core_clk skew across the hierarchy: 72 ps (limit 100)
   PASS slow: u_lane4 shift offset 39 ps (budget 45 ps within 25 ps)
   PASS fast: u_lane4 shift offset 27 ps (budget 45 ps within 25 ps)
   PASS hold cells: functional mode 516, both modes 613, scan shift alone 97 (limit 150)
   PASS SLVT share: 4.2% of 188896 cells in all levels (limit 32%)
   PASS idle power: 3.2% of full load (limit 12%)
   PASS 21 hand-off views

``make signoff`` ended with ``FAIL make checks``, from the two utilization
lines (``check-floorplan-top-routed`` and ``check-utilization``), which stand
in ``signoff/pending``; every other check of ``make checks`` passed. The
lane's figures are those of release 1.1 to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r15)
     - Release 1.2
   * - die
     - 473.688 x 149.040 um, 70,598 um2
     - 452.358 x 149.040 um, 67,419 um2
   * - lane setup at SS, hold at FF
     - +49.7 ps, +7.6 ps
     - +49.7 ps, +7.6 ps (shift +9.4 ps)
   * - top setup at SS, hold at FF
     - +35.2 ps, +9.0 ps
     - +37.9 ps, +12.0 ps
   * - top's core_clk port skew, SS / TT / FF
     - 25.8 / 22.6 / 20.6 ps
     - 15.0 / 13.8 / 13.1 ps
   * - flat timing, func: setup at SS, hold at FF
     - +35.2 ps, +9.0 ps
     - +37.9 ps, +9.4 ps
   * - flat timing, scan_shift: setup at SS, hold at FF
     - +6.14 ns, +9.0 ps
     - +6.23 ns, +19.4 ps
   * - core_clk insertion, SS / TT / FF
     - 524 / 417 / 359 ps
     - 501 / 396 / 340 ps
   * - skew across the hierarchy, SS / TT / FF
     - 54 / 50 / 49 ps
     - 72 / 54 / 45 ps
   * - skew within a lane, SS / TT / FF
     - 14 / 11 / 10 ps
     - 14 / 11 / 10 ps
   * - shift offset at the lanes' pins, SS / TT / FF
     - 58 to 66 / 43 to 50 / 36 to 42 ps
     - 39 to 64 / 31 to 49 / 27 to 42 ps (budget 45 ps within 25 ps)
   * - Gray buses, flat, 16 buses at SS
     - 242 ps (write), 270 ps (read), spread at most 12 ps
     - 242 ps (write), 270 ps (read), spread at most 12 ps
   * - idle standard-cell power, top / lane
     - 3.2% / 2.6%
     - 3.2% (4.68 of 145.9 mW) / 2.6% (0.457 of 17.47 mW)
   * - SLVT share, all / top / lane
     - 4.2% / 13.3% / 2.9%
     - 4.2% / 14.7% / 2.9%
   * - static drop, stated map, top VDD / VSS
     - 1.91% / 1.11%
     - 1.89% / 1.10%
   * - power at TT on the workload, lane / top
     - 17.4 / 221.0 mW
     - 17.4 / 219.8 mW
   * - top placed cells, cell area (sign-off)
     - 23,097, 2,850.4 um2
     - 21,312, 2,723.6 um2
   * - top's starting utilization
     - 25.9%
     - 27.2%
   * - hand-off check, slow / typical / fast views
     - pass at all three
     - pass at all three (``core_rst_n`` up to 39.1 ps worse through the
       view at SS)

Hashes
------

SHA-256 of the release's layouts, so that a rebuild can be compared with
them:

.. code-block:: text

   9f8be89d48bc0cd9bd99cf3735c33337c02ca9906a0164d15ab4f68eeb704f4e  build/pjc_lane/6_final.def
   e0852d6f299e76b2f8921d44e7ed3d651bfd5179ec012515781086cc4a02d804  build/pjc_top/6_final.def
   21e69b60451521e852bce87d8b7a3915621bc667dee5d8c668a00e43657831b7  build/pjc_lane/6_final.gds
   b5e2c5e89e7a786968f1b2368534ae5d67eb00e63b7b78555edc94f3ee2bff9e  build/pjc_top/6_final.gds
   bd2d8ceb2724164611d80e79f75c6a65a4b0f3f78608e781b88559d1e3a9da85  build/pjc_lane/6_final.gds (152 dated records zeroed)
   191acad2a630af1f88f21f14d0c870974586821f6fec9bc28e95dd8fe8c1e459  build/pjc_top/6_final.gds (257 dated records zeroed)

The first four lines are ``sha256sum`` of the files, the last two
``scripts/gds_hash.py``, which ``make layout-hashes`` runs (commit
``7e51670``, after this build): the SHA-256 of each GDS with the dates of its
BGNLIB and BGNSTR records zeroed. Each write of a GDS stamps its dates, so
the file hashes of a GDS differ from build to build. The first build of
``92aa86b`` and this build gave the same two DEF hashes and the same two GDS
hashes without dates, and different GDS file hashes, so they repeated the
layouts bit for bit and the GDS files in all but their dates. The lane's DEF
and its GDS without dates are also those of release 1.1's build (run record
r15), and its LEF and three Liberty views are bit for bit that build's; the
two releases' lane GDS files differ in their dates alone. An attempt built
in the working tree at six threads gave the same DEFs up to global routing as
one at eight threads (run record r16), and one built from the floorplan with
``92aa86b``'s scripts gave this top DEF.

Drop at the offsets of the bump array
-------------------------------------

The sign-off's ``ir`` check ran alone on copies of
``signoff/pjc_top.toml`` whose ``power.sources`` lines
``scripts/bump_map.py --die 452.358 149.04 --shift-x X --shift-y Y`` wrote,
outside the sign-off, on the layout of the first build (the same as this
build's). With the lanes' sign-off run present, each analysis draws the lanes'
current as the sign-off does.

.. list-table::
   :header-rows: 1

   * - Shift in x, y (pitches)
     - Whole pads
     - VDD
     - VSS
   * - 0, 0 (sign-off)
     - 27
     - 1.89%
     - 1.10%
   * - 0.5, 0.5
     - 18
     - 2.09%
     - 1.74%
   * - 0.5, 0
     - 27
     - 1.94%
     - 1.52%
   * - 0, 0.5
     - 18
     - 1.91%
     - 1.55%
   * - -0.5, 0
     - 27
     - 1.94%
     - 1.44%
   * - 0, -0.5
     - 18
     - 2.25%
     - 1.33%
   * - 0.25, 0.25
     - 27
     - 1.80%
     - 1.24%
   * - 0.25, -0.25
     - 27
     - 1.88%
     - 1.20%
   * - 0.5, -0.5
     - 18
     - 2.35% (over 2.3%)
     - 1.54%
   * - -0.25, -0.25
     - 24
     - 2.76% (over 2.3%)
     - 1.96%

:doc:`../doc/integration` states the condition that follows from the table.

Release run
-----------

With both levels at SIGNOFF PASS and nothing of the sign-off pending,
``signoff run --release`` ran on each level, with its own ``--out``, after
``make signoff``:

.. code-block:: text

   SIGNOFF PASS pjc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pjc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the ``lock`` check (the lane's ``make signoff`` run had
no lock to compare in the clean checkout; a copy of the lock stood beside it
for the top's run and both release runs) and the ``record`` check against the
rows that ``--record`` wrote into ``runs/signoff.csv``. The top's starting
utilization stays open in ``signoff/pending`` under a key of the project's
own, which the sign-off does not judge.

The sign-off's DRC draws windows: it judged 138 of the top's 690 windows. A
second draw (``--only drc --seed 2``) judged 138 windows of its own drawing and passed too
(``PASS  drc  3 of 3 items passed``). The router left no violation.
Which drawn windows hold the 0.192 um clearance at each SRAM's west edge was
not read out.

.. figure:: img/r17_top_final.png

   The top of release 1.2, drawn without the power grid, the supply pins,
   the signal wires and the fill, so that the lanes, the SRAMs and the cells
   of the strip and the channels show.
