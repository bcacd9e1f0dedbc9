Runs
====

One row for each run that reached a stage worth recording. WNS and TNS are
setup at SS with 5% derates and 27 ps uncertainty; hold is at FF. A record
of each run that decided something is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_taps`
     - lane
     - ``c0811a4``
     - synthesis at 5 to 13 taps
     - estimate +1 to +5
     -
     -
     -
     -
     - 2,408 to 2,737
   * - :doc:`r02_lane_place`
     - lane
     - ``5625eb5``
     - placement, 9 taps
     - +29.0
     - 0
     - -6.8 (ideal clocks)
     -
     -
     - 3,299
   * - :doc:`r02_lane_place`
     - lane
     - ``b2ea55e``
     - placement, 13 taps
     - +38.0
     - 0
     -
     -
     -
     - 3,417
   * - :doc:`r03_top_place`
     - top
     - ``99c6521``
     - placement on 9-tap lane views
     - -37.3
     - -215.6
     - -4.9 (ideal clocks)
     - 0
     -
     - 2,122
   * - :doc:`r04_lane_route`
     - lane
     - ``5625eb5``
     - clock tree, 9 taps
     - -19.5
     -
     - -248
     -
     -
     -
   * - :doc:`r04_lane_route`
     - lane
     - ``b2ea55e``
     - GDS and sign-off, 13 taps
     - +35.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,558.5
   * - :doc:`r05_top_route`
     - top
     - ``34f603e``
     - placement, 13 taps
     - +1.8
     - 0
     - +9.7 (ideal clocks)
     - 0
     -
     - 2,027
   * - :doc:`r05_top_route`
     - top
     - ``34f603e``
     - GDS and sign-off, 13 taps
     - -9.6 (sign-off -18.4)
     - -13.0
     - +12.3 (sign-off -6.8)
     - 0
     - 0
     - 2,342
   * - :doc:`r06_top_grid`
     - top
     - ``594dffb``
     - GDS and sign-off, new grid, hold margin 20 ps
     - +30.7 (sign-off +32.0)
     - 0
     - +20.5 (sign-off +4.4)
     -
     - 0
     - 2,519
   * - :doc:`r06_top_grid`
     - top
     - ``e4da6fa``
     - ECO to GDS and sign-off, hold margin 35 ps
     - +30.7 (sign-off +31.7)
     - 0
     - +11.7 (sign-off +11.3)
     -
     - 0
     - 2,551
   * - :doc:`r07_top_outline`
     - top
     - ``c384ebc``
     - placement and global routing at and above the outline, logic in the
       channels
     - -21.9 to +2.9
     -
     -
     - 0 to 752
     -
     - 2,144 to 2,464
   * - :doc:`r07_top_outline`
     - top
     - ``20f8eff``
     - GDS at strips of 15.4 to 20.2 um, logic in the strip
     - +30.9 to +34.5
     - 0
     - +9.3 to +22.0
     - 0
     - 0
     - 2,640 to 2,814
   * - :doc:`r08_signoff`
     - lane
     - ``20f8eff``
     - GDS and sign-off, spare cells
     - +36.3 (sign-off +44.5)
     - 0
     - +10.0 (sign-off +9.2)
     -
     - 0
     - 3,576.3
   * - :doc:`r08_signoff`
     - top
     - ``20f8eff``
     - GDS and sign-off, chained sum, strip 20.2 um
     - +34.5 (sign-off +27.2)
     - 0
     - +22.0 (sign-off +20.8)
     - 0
     - 0
     - 2,640.1
   * - :doc:`r09_release`
     - both
     - ``84d11d3``
     - release 1.0 from a clean checkout: GDS, sign-off, checks, hand-off
     - +27.2 (top), +44.5 (lane)
     - 0
     - +20.8 (top), +9.2 (lane)
     - 0
     - 0
     - 2,640.1 (top), 3,576.3 (lane)
   * - :doc:`r10_trunk`
     - top
     - ``e710577``
     - designed trunks, routed at 20.2 um (t1, t2)
     - +5.8, +34.5
     - 0
     - +9.0, +7.0
     - 0
     - 0
     - 2,717.9, 2,576.1
   * - :doc:`r10_trunk`
     - lane
     - ``bb6ad4b``
     - shift budget, routed and signed off
     - +44.1
     - 0
     - +9.3
     - 0
     - 0
     -
   * - :doc:`r11_strip`
     - top
     - ``1d34605``
     - strip of 11 um, placement
     - -103.8
     - -4,331.1
     - +9.9
     - 1,038
     -
     - 2,345.7
   * - :doc:`r11_strip`
     - top
     - ``1d34605``
     - strips of 13, 15 and 20.2 um, routed (t6, t8, t9)
     - +30.9, +56.4, +31.0
     - 0
     - +14.2, +10.9, +12.4
     - 0
     - 0
     - 2,810.1, 2,910.1, 2,628.7
   * - :doc:`r13_grid`
     - top
     - ``7096059``
     - grid for the shifted bump array, on the 20.2 um layout
     - +30.7
     - 0
     - +13.0
     - 0
     - 0
     -
   * - :doc:`r14_balance`
     - top
     - ``eeec914``
     - the r12 layout with its trunks balanced on extracted wires, routed
     - +30.8
     - 0
     - +9.0
     - 0
     - 0
     - 2,848.8
   * - :doc:`r14_balance`
     - top
     - ``eeec914``
     - strips of 12 and 13 um, global routing
     -
     -
     -
     - 42, 3
     -
     -
   * - :doc:`r14_balance`
     - top
     - ``eeec914``
     - strip of 14 um, routed (six threads)
     - +30.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,660.2
   * - :doc:`r15_release`
     - lane
     - ``6708f2f``
     - release 1.1, signed off (SIGNOFF PASS)
     - +49.7
     - 0
     - +7.6
     - 0
     - 0
     - 3,519.0
   * - :doc:`r15_release`
     - top
     - ``6708f2f``
     - release 1.1, sign-off open on the outline goal alone
     - +35.2
     - 0
     - +9.0
     - 0
     - 0
     - 2,850.4
   * - :doc:`r16_outline`
     - top
     - working tree
     - outline width, first attempt, routing stopped
     - +43.2 (global routes)
     - 0
     -
     - 0
     - 419
     - 2,724.8
   * - :doc:`r16_outline`
     - top
     - ``72e8ccd``
     - outline width, 15.096 um strip, routed (attempt 5)
     - +30.4
     - 0
     - +27.1
     - 0
     - 0
     - 2,876.7
   * - :doc:`r16_outline`
     - top
     - working tree
     - outline width, 14.556 um strip, routed (attempt 6)
     - +33.0
     - 0
     - +12.7
     - 0
     - 0
     - 2,736.3
   * - :doc:`r16_outline`
     - top
     - ``72e8ccd``
     - outline width, 14.016 um strip, routed (attempt 8)
     - +30.5
     - 0
     - +11.9
     - 0
     - 0
     - 2,716.7
   * - :doc:`r17_release`
     - lane
     - ``ccdfaf1``
     - release 1.2, signed off (SIGNOFF PASS)
     - +49.7
     - 0
     - +7.6
     - 0
     - 0
     - 3,519.0
   * - :doc:`r17_release`
     - top
     - ``ccdfaf1``
     - release 1.2, signed off (SIGNOFF PASS)
     - +37.9
     - 0
     - +12.0
     - 0
     - 0
     - 2,723.6
   * - :doc:`r18_drc_edges`
     - top
     - ``ccdfaf1``
     - release 1.2's layout, ten more DRC draws; every SRAM west edge judged
     - +37.9
     - 0
     - +12.0
     - 0
     - 0
     - 2,723.6
   * - :doc:`r19_eco`
     - top
     - working tree
     - release 1.3 change on spares only (attempt 1)
     - -318.4
     - -7,394
     - +12.7
     - 0
     - 0
     - 2,723.6
   * - :doc:`r19_eco`
     - top
     - working tree
     - release 1.3 change on spares only (attempt 2, ``ECO_CELLS=spares``)
     - -264.6
     - -5,803
     - +12.7
     - 0
     - 0
     - 2,723.6
   * - :doc:`r19_eco`
     - top
     - working tree
     - release 1.3 change with new cells (attempt 3)
     - +3.0
     - 0
     - +12.7
     - 0
     - 0
     - 2,724.2
   * - :doc:`r19_eco`
     - top
     - ``fd5c6bc``
     - release 1.3 change with new cells and an AOI21 (attempt 4)
     - +31.3
     - 0
     - +12.7
     - 0
     - 0
     - 2,724.2
   * - :doc:`r20_release`
     - lane
     - ``f03ed3a``
     - release 1.3, signed off (SIGNOFF PASS), release 1.2's lane
     - +49.7
     - 0
     - +7.6
     - 0
     - 0
     - 3,519.0
   * - :doc:`r20_release`
     - top
     - ``f03ed3a``
     - release 1.3, signed off (SIGNOFF PASS)
     - +37.9
     - 0
     - +12.0
     - 0
     - 0
     - 2,724.2
   * - :doc:`r21_release`
     - lane
     - ``d879706``
     - release 1.4, signed off (SIGNOFF PASS)
     - +47.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,516.2
   * - :doc:`r21_release`
     - top
     - ``d879706``
     - release 1.4, signed off (SIGNOFF PASS)
     - +39.3
     - 0
     - +18.0
     - 0
     - 0
     - 2,911.4
   * - :doc:`r22_measure`
     - both
     - r21's layouts
     - drop, idle power, clock arrivals and scan on release 1.4's layouts
     -
     -
     -
     -
     -
     -
   * - :doc:`r23_rebuild`
     - lane
     - ``2876752``
     - release 1.4 rebuilt in a clean clone, bit for bit (SIGNOFF PASS)
     - +47.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,516.2
   * - :doc:`r23_rebuild`
     - top
     - ``2876752``
     - release 1.4 rebuilt in a clean clone, bit for bit (SIGNOFF PASS)
     - +39.3
     - 0
     - +18.0
     - 0
     - 0
     - 2,911.4
