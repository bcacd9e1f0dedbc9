r02: lane placement at 13 taps
==============================

The lane was synthesized, floorplanned, scan-swapped, placed and stitched
from commit ``b2ea55e`` (TAPS 13) with the lane flow at 8 threads.

Synthesis gave 18,343 cells, 5,093 of them registers, and 2,906 um2. With
every flop counted as its scan twin the area is 3,275.6 um2, so the core of
44.928 um width needs 125.7 um at 58%. Rounded up to whole rows and M4 tracks
the die is 46.656 x 129.6 um, at 57.2% starting utilization.

Placement at SS, with 5% derates, 27 ps setup uncertainty and ideal clocks,
met every path. The worst paths are the last stage of the correction (the
product's carry into the rounded correction):

::

  37.96 u_filter.g_position[2].u_corr.product_carry[3] -> correction[11]
  41.53 u_filter.g_position[2].u_corr.product_carry[3] -> correction[12]
  64.02 u_filter.g_position[7].u_corr.product_carry[3] -> correction[12]

.. list-table::
   :header-rows: 1

   * - TAPS
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
   * - 9
     - placement (commit ``5625eb5``)
     - +29.0
     - 0
     - 18,978
     - 3,299
   * - 13
     - placement
     - +38.0
     - 0
     - 19,556
     - 3,417

The 16 neighbor input bits that the 13-tap filter leaves unread (the sixth
coefficient rounds to zero) show as unconstrained endpoints in the timer.
They are listed as unread inputs in the lane's sign-off configuration.

.. image:: img/pjc_lane_final.png
   :width: 200
