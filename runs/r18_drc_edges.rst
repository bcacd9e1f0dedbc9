r18: the SRAM edges in the DRC's drawn windows
==============================================

Each SRAM of the top stands 0.192 um east of the lane on its west (SRAM 0
stands 0.264 um east of the core's west edge, with no cell beside it). The
top of release 1.2 (run record r17) passed the sign-off's ``drc`` check in
two draws, but which drawn windows held those west edges was not read out.
This record reads them out of both draws and adds ten more. Every draw ran
on the release's layout, in the clean checkout of commit ``ccdfaf1`` that
built it.

What the DRC samples
--------------------

On ASAP7 the sign-off runs the flow's KLayout deck on a sample of the die
rather than on all of it. For the top it cuts the die of 452.358 x
149.040 um into 46 columns and 15 rows of 9.834 x 9.936 um, 690 tiles, and
each draw takes 138 of them. For each drawn tile it writes a flat GDS
(``windowN.gds``) with every shape that touches the tile grown by 0.6 um.
Judging by the window files, routing and vias are taken shape by shape and
standard cells whole. Because the SRAMs have no layout, each window carries
their LEF pins where they fall
(``note: black boxes with no layout, taken as their LEF pins:
fakeregfile_128x64``). Markers of the 16 rules that stock blocks also break
are counted and not judged.

The draw is far from uniform. Of each draw's 138 windows, 88 to 99 lie in
rows 0, 13 and 14 (the south margin and the strip), and only 15 to 30 in
rows 5 to 8, which hold the SRAMs. The first eight draws together took 385 of the
690 tiles, and 97 of the 184 tiles in rows 5 to 8.

Reading out the windows
-----------------------

The reports do not name the tile of a window. ``windowN.log`` holds the one
line ``DECK FINISHED``, ``windowN.log.cmd`` the deck's command line without
coordinates, ``windowN.lyrdb`` the markers, and ``report.json`` the count
alone. The bounding box of every window's GDS is the whole die
(0,0;452.358,149.04), because each window carries the die boundary and every
rail and strap that crosses its tile.

The tile is therefore read from the window's vias. Since vias are taken
shape by shape, the vias of a window all touch its tile grown by 0.6 um,
and where the tile is routed to its edges they reach that box to within a
few nanometres. Every one of the 1,104 windows of the first eight draws fits
exactly one tile. As a cross-check, the shapes of the final GDS that touch
the grown tile were counted layer by layer for windows 0, 66, 106 and 109 of
the default draw and window 101 of seed 2. The counts equal the window's on
every via layer from V1 to V8 and on M2, M3 and M7. The windows hold a few
shapes more on M4 to M6 and M9 than the final GDS has there, and in window
109 the 30 extra M4 shapes are SRAM 1's supply pins.

``scripts/drc_windows.py`` does this for one DRC folder and prints each
window's tile, then each SRAM's west edge with the windows that hold it. You
run it from the root of a build, for example on seed 8:

.. code-block:: text

   drc_windows: die 452.358 x 149.040 um, 46 x 15 = 690 tiles of 9.834 x 9.936 um, halo 0.6 um
   drc_windows: run verdict PARTIAL, drc pass, 1646.9 s
    window109     17   7  167.176- 177.010   69.552-  79.488    4049
   judged u_ram3.u_mem x 169.536 y 51.264-84.864: window109 (column 17, row 7, 9.936 um, gap 0.192 of 0.192 um)
   NOT JUDGED u_ram5.u_mem x 281.280 y 51.264-84.864: no drawn window holds it
   drc_windows: 138 windows, 5 of 8 west edges judged

It fails with exit 1 when the folder holds no window or a file cannot be
read. On an empty folder it printed ``FAIL drc_windows: ... holds no
window*.gds``, and on a window GDS cut to its first 100,000 bytes ``FAIL
drc_windows: .../window0.gds: Unexpected end-of-file (position=100000,
...)``.

The west edges
--------------

Each SRAM (``fakeregfile_128x64``, 8.36 x 33.6 um) is placed FN, mirrored
about the y axis, so its signal pins face east to its own lane and its west
edge is its DEF x. The edge runs from y = 51.264 to 84.864 um, across tile
rows 5 to 8, which hold 8.352, 9.936, 9.936 and 5.376 um of it. Each edge
and the 0.192 um gap west of it fall in one column, so every window that
holds part of an edge also holds the whole width of the gap beside that
part. SRAM 7's edge is 0.331 um west of column 40, and the windows of
column 40 carry it in their 0.6 um margin. Those are printed as ``in the
halo only`` and not counted below.

The table gives the tile rows at which each draw judged each edge, and the
length judged by all draws together. An empty cell means that no window of
that draw held the edge.

.. list-table::
   :header-rows: 1

   * - SRAM, edge x, column
     - Default
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
     - Seed 8
     - Judged length
   * - 0, 1.344 um, 0
     - 5, 6, 7, 8
     -
     -
     - 5, 8
     - 5
     - 5
     - 5, 6, 8
     - 5, 8
     - 33.6 of 33.6 um
   * - 1, 57.792 um, 5
     - 6
     -
     -
     - 5, 8
     - 8
     -
     - 8
     -
     - 23.664 um
   * - 2, 113.664 um, 11
     -
     -
     - 6
     -
     -
     -
     -
     -
     - 9.936 um
   * - 3, 169.536 um, 17
     -
     -
     -
     -
     -
     - 6, 8
     -
     - 7
     - 25.248 um
   * - 4, 225.408 um, 22
     - 6
     - 6
     - 7
     -
     -
     -
     -
     - 7
     - 19.872 um
   * - 5, 281.280 um, 28
     -
     -
     -
     -
     -
     -
     -
     -
     - none
   * - 6, 337.152 um, 34
     -
     -
     -
     - 6, 8
     -
     -
     -
     - 5
     - 23.664 um
   * - 7, 393.024 um, 39
     - 7
     - 8
     -
     - 7
     - 7
     -
     -
     - 6
     - 25.248 um

Draws
-----

The default draw is that of the release's whole sign-off. Seed 2 and seeds
3 to 12 ran as ``signoff run signoff/pjc_top.toml --only drc --seed N --out
build/drc_seedN`` in the clean checkout, and seeds 3 to 12 ran two at a time
beside layout jobs. Every draw passed, with no marker outside the stock
rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1647 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 325519 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL pjc_top (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - DRC time (s)
     - Stock markers
     - Windows in rows 5 to 8
     - Edges judged
   * - default (whole sign-off)
     - SIGNOFF PASS, drc pass
     - 1083.1
     - 340,073
     - 30
     - 0, 1, 4, 7
   * - seed 2
     - SIGNOFF PARTIAL, drc pass
     - 1274.5
     - 333,395
     - 18
     - 4, 7
   * - seed 3
     - SIGNOFF PARTIAL, drc pass
     - 925.6
     - 322,249
     - 15
     - 2, 4
   * - seed 4
     - SIGNOFF PARTIAL, drc pass
     - 918.6
     - 326,878
     - 23
     - 0, 1, 6, 7
   * - seed 5
     - SIGNOFF PARTIAL, drc pass
     - 1191.6
     - 341,002
     - 20
     - 0, 1, 7
   * - seed 6
     - SIGNOFF PARTIAL, drc pass
     - 1180.5
     - 340,419
     - 20
     - 0, 3
   * - seed 7
     - SIGNOFF PARTIAL, drc pass
     - 1624.4
     - 328,061
     - 18
     - 0, 1
   * - seed 8
     - SIGNOFF PARTIAL, drc pass
     - 1646.9
     - 325,519
     - 19
     - 0, 3, 4, 6, 7
   * - seed 9
     - SIGNOFF PARTIAL, drc pass
     - 1132.8
     -
     -
     - 0, 1, 2, 3, 4, 7
   * - seed 10
     - SIGNOFF PARTIAL, drc pass
     - 1138.4
     -
     -
     - 0, 1, 3
   * - seed 11
     - SIGNOFF PARTIAL, drc pass
     - 1147
     -
     -
     - 0, 4, 5, 7
   * - seed 12
     - SIGNOFF PARTIAL, drc pass
     - 1150
     -
     -
     - 0, 2, 5

What the further draws judged
-----------------------------

SRAM 5's west edge (x = 281.280 um, column 28) was held by no window of the
first eight draws, because none of them took a tile of column 28 in rows 5
to 8. Seeds 9 to 12 ran the same way, two at a time, and seeds 11 and 12
drew it: seed 11 at row 5 and seed 12 at rows 5 and 7, each with the whole
0.192 um gap to lane 4's east edge. Every draw passed. With the twelve
draws, each of the eight west edges was judged at least once:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Rows judged (all draws)
     - Length judged
     - First draw that judged it
   * - 0
     - 5 to 8
     - 33.6 of 33.6 um
     - default
   * - 1
     - 5 to 8
     - 33.6 um
     - default
   * - 2
     - 5 to 7
     - 28.224 um
     - seed 3
   * - 3
     - 6 to 8
     - 25.248 um
     - seed 6
   * - 4
     - 5 to 7
     - 28.224 um
     - default
   * - 5
     - 5 and 7
     - 18.288 um
     - seed 11
   * - 6
     - 5, 6 and 8
     - 23.664 um
     - seed 4
   * - 7
     - 5 to 8
     - 33.6 um
     - default

The columns for seeds 9 to 12 in the draw table leave out the marker count
and the window count per row band, which were not read for them. The
lengths above come from ``scripts/drc_windows.py`` on each draw's folder.

Where a window holds an edge, the deck sees the SRAM only as its LEF pins.
Nothing of the SRAM is drawn on M1 to M3, and its M4 supply pins stop
0.048 um inside its edge. In window 109 of the default draw (SRAM 1,
row 6), the M4 of a via west of the edge ends at 57.539 um and SRAM 1's
supply pins start at 57.840 um, 0.301 um apart. On M5 the nearest shapes
are 0.504 um apart (57.528 to 58.032 um), and wires on M6 to M9 cross the
gap. The floorplan (:doc:`../doc/floorplan`, section "Sizes") counted at
least 0.408 um between the metal of the two blocks at this edge, and now
gives the measured figures. Other windows at the edges were not measured,
and the SRAMs' east edges and pin gaps were not looked at.
