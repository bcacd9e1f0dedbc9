r11: the strip that routing sets
================================

With the designed trunks (run record r10) and the lanes' chain ports moved
to the north edge above their lanes, the top was laid out from its floorplan
at four strip heights, each with the rebuilt lane's views (commit ``bb6ad4b``)
and the layout flow of commits ``e710577`` to ``1d34605`` (``STRIP_FLOOR``
set for the attempt). The clock figures are from ``scripts/clock_tree.tcl``
and ``scripts/clock_shift.tcl`` on the extracted top, flat with the lane's
netlist; setup and hold are the final stage's own report at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Die (um2)
     - Routing
     - Setup, hold (ps)
     - Insertion, SS (ps)
     - Skew, SS / TT / FF (ps)
   * - t7
     - 11
     - 68,680
     - placement overflow 1,038, global routing stopped on overflow
       (GRT-0116)
     - -103.8 at placement
     -
     -
   * - t5, t6
     - 13
     - 69,703
     - routed, no DRC
     - +30.9, +14.2
     - 498
     - 121 / 85 / 65
   * - t4, t8
     - 15
     - 70,598
     - routed, no DRC
     - +56.4, +10.9
     - 528
     - 73 / 58 / 52
   * - t9
     - 20.2
     - 73,029
     - routed, no DRC
     - +31.0, +12.4
     - 492
     - 78 / 54 / 44

At 13 um the balance of the trunks, judged on global routes, missed the
extracted wires by up to 145 ps: global routing detoured the trunks in the
smaller strip and overpriced them, so the top's registers came out about 100
ps ahead of the lanes' flops and the skew across the hierarchy broke the
specification's 100 ps. At 15 um the global routes priced the lane trunk 27
ps high and the top's groups within 30 ps, and every clock limit holds. The
strip is therefore 15 um, and the outline is 70,598 um2, 4.6% over the
specification's 67,500 um2. Its insertion of 528 ps at SS meets the working
target of 540 ps, and its skew of 73 ps at SS misses the working target of
60 ps. At 20.2 um the skew was no better.

In scan shift the scan trunk led the lane trunk by 46 to 60 ps at SS and 25
to 37 ps at FF at 15 um without a delay cell (t8 less its cell of 25 and 12
ps), 10 to 15 ps more on lanes 4 to 7 than on lanes 0 to 3. The lanes' shift
budget was set to 45 ps within 25 ps around that lead.

.. figure:: img/r11_s11_place.png

   Placed top at an 11 um strip (t7), which global routing refused.

.. figure:: img/r11_s13_final.png

   Routed top at 13 um (t6).

.. figure:: img/r11_s15_final.png

   Routed top at 15 um (t8), the strip that release 1.1 takes.

Not run on these attempts: the top's sign-off. The release run (run record
r12) signs off the 15 um layout.
