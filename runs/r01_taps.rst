r01: derivative length from the first lane syntheses
====================================================

The lane was synthesized at SS (0.63 V, 100 C) with RVT, LVT and SLVT
available, a clock of 888.9 ps and every register kept, once for each
derivative length. The RTL was that of commit ``c0811a4`` with the package's
TAPS changed in a copy. The top's own count comes from its synthesis with the
lanes and SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Lane cells
     - Registers
     - Area (um2)
     - Eight lanes and top
   * - 5
     - 16,635
     - 4,597
     - 2408.3
     - 144,681
   * - 7
     - 16,832
     - 4,677
     - 2450.9
     - 146,257
   * - 9
     - 17,677
     - 4,773
     - 2580.4
     - 153,017
   * - 11
     - 18,503
     - 5,021
     - 2720.7
     - 159,625
   * - 13
     - 18,536
     - 5,093
     - 2736.9
     - 159,889

The top added 11,601 cells. The plan asks for about 21,000 cells a lane and
184,000 in all, and 13 taps comes nearest, so the package sets TAPS to 13
(commit ``935d283``). The total is still about 24,000 short, because the lane
and the top came out smaller than planned. At 13 taps the last coefficient
rounds to zero, so the filter acts as 11 taps with 13 taps' edge samples.

Synthesis's own estimate met the clock at every length (1 to 5 ps to spare).
Its plain report, with ideal clocks and no repair, put the Booth product stage
at -58 to -145 ps and, at 13 taps, the derivative sum at -89 ps. Those paths
are watched in the placed lane.
