r03: top floorplan and placement
================================

The top was synthesized with the lane and the SRAM as black boxes and placed
on the views of the placed 9-tap lane (commit ``99c6521``).

Floorplan
---------

The lane row fixes the die's width at 473.688 um: eight lanes of 46.656 um at
a pitch of 58.176 um, which leaves channels of 11.520 um for the SRAMs. The
top's 11,727 cells take 1,754 um2 with scan flops, which at 52% would need a
north strip only 7.7 um high. Global routing with the strip at 12 and 16 um
crowded round the estimator, where the partial sums of all eight lanes meet
and the estimate fans out again, because the lanes block M1 to M6 below the
strip. At 20 um no area was over capacity, so the strip is 20.2 um and the die
473.688 x 149.850 um. The top's starting utilization is therefore 9.6% of its
rows by the project's check (``make check-utilization``), against the
specification's 52%. The miss stands in ``signoff/pending``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - Cells
   * - synthesis (estimate)
     - -58.2
     - -1,870.8
     -
     -
     - 1,615.8
     - 11,743
   * - placement
     - -37.3
     - -215.6
     - -4.9
     - 0
     - 2,122.3
     - 16,337

The worst paths were a lane's scan output in functional mode (-37.3 ps), the
estimator's sum (-22.0 ps), CORDIC stage 2 to 3 (-19.4 ps) and the tracking
loop's frequency term (-12.8 ps). Routing the wrap nets between lane 0 and
lane 7 on M6 and M7 took the SRAM 0 to lane 7 path from -48.6 ps to met.

.. image:: img/pjc_top_place.png
   :width: 600
