r07: the top at its outline
===========================

The specification's outline for the top is at most 67,500 um2, the lane row
with its channels and margins plus the top's own cells at 52%. At the lane
row's width of 473.688 um that leaves a north strip of 8.35 um above the
lanes, where r06 had 20.2 um. This record follows the placements that tried
to reach it. Each was judged after placement by the router's routability
check and by the timing of the placed design, and the ones named below went
on to global routing. All runs used the lane's views with spare cells
(commit of this record), 4 threads for placement.

Cause of the crowding
---------------------

With the frozen RTL and its logic moved from the strip into the channels
(attempt 1), the check found 752 crowded places and 4% of the die over
capacity. The worst places were not in the strip but in the south margin, 2
um of rows under the lanes: the global router had sent horizontal nets there,
on M2 and M4, because the strip was full. Counted on the global routes, every
cut of the strip and margin carried 480 to 530 nets, where the strip's M2,
M4 and M6 offer about 440 tracks once the rails and straps are out. 160 of
those nets were the lanes' partial sums on their way to the estimator at the
centre, which is why the tone sum was chained lane by lane (commit
``6f1b28a``, 44 bits a cut).

The chained sum alone did not make the strip route (attempts 2, 3 and 5).
Left to the placer, the estimator spread over channels 2 to 6, and its own
nets then crossed the lanes: at the cut over lane 4, 257 of 514 nets were
control and estimator logic. The margin crowding came from SRAM 0's 48 read
data bits to lane 7, which take the shorter way along the margin when M6 in
the strip is full.

The placement was therefore given the data flow (attempts 8 and 9). Each
unit, its registers with the logic that feeds them back to the previous
registers, is kept in a box of one channel. The estimator's pipeline runs
east from the sum in channel 4, one part a channel, the tracking loop and
scaling stand in channel 2, and the control next to the register file in
channel 1. That took the cut over lane 4 from 514 to 382 nets, but at 8.35 um
the west end, where the AXI4-Lite, scan and clock pins enter, stayed over
capacity.

Attempts
--------

Placement rows: WNS and hold in ps at SS and FF, "crowded" the number of
crowded places that the check reports. The check's verdict and its tightest
area follow.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Strip (um)
     - Die (um2)
     - WNS
     - Crowded
     - Verdict, tightest area
   * - 1
     - frozen RTL, logic in the channels
     - 8.35
     - 67,401
     - -6.4
     - 752
     - will not route, 131% in the south margin, 4% of the die over
   * - 2
     - chained sum, estimator left to the placer
     - 8.35
     - 67,401
     - +2.9
     - 607
     - will not route, 142% in channel 4, 6%
   * - 3
     - and chains stitched channel by channel
     - 8.35
     - 67,401
     - +0.7
     - 597
     - will not route, 143% in channel 4, 5%
   * - 5
     - and no top buffers on the ADC and equalizer ports
     - 8.35
     - 67,401
     - +1.0
     - 598
     - will not route, 143% in channel 4, 5%; global routing stopped with
       congestion
   * - 6
     - attempt 5 at a larger die
     - 12.67
     - 69,447
     - +1.9
     - 578
     - will not route, 147% in the south margin, 5%
   * - 4
     - estimator parts kept by their registers only
     - 8.35
     - 67,401
     - -1,007
     - 2,447
     - failed: the boxes left the parts' logic no room beside them
   * - 8
     - units with their logic, estimator pipeline across channels 4 to 7
     - 8.35
     - 67,401
     - -10.6
     - 711
     - will not route, 132% at the west end, 3%
   * - 9
     - and the control in channel 1
     - 8.35
     - 67,401
     - -21.9
     - 720
     - will not route, 131% at the west end, 3%; global routing after the
       clock tree stopped with congestion
   * - 13
     - attempt 9 at a larger die
     - 9.43
     - 67,913
     - -6.8
     - 714
     - will not route, 126% at the west end, 2%
   * - 11
     - attempt 9 at a larger die
     - 10.78
     - 68,552
     - -7.4
     - 0
     - will route, 116%, 2%
   * - 14
     - attempt 11 with the lanes' chain inputs also kept to M6 and M7
     - 10.78
     - 68,552
     - -140.5
     - 847
     - will not route, 141% in channel 3, 3%
   * - 12
     - attempt 9 at a larger die
     - 12.13
     - 69,192
     - +2.3
     - 692
     - may not route, 122%, 2%
   * - 10
     - attempt 9 at a larger die
     - 13.75
     - 69,959
     - -22.4
     - 0
     - will route, 121%, 2%

The check is not monotonic in the strip's height (attempts 11 and 12), so a
single draw decides little near the edge. The worst path of attempts 9 to 13
was a lane's chain input from the west edge to lane 7 in functional mode,
which repair mends after the clock tree.

Attempt 11 went on through the clock tree and routing (0 router violations),
but its extracted timing missed by 283.5 ps at SS on SRAM 7's read data into
the first wrap register and by 154 ps on SRAM 0's data to lane 7. A review of
that layout found the cause: the repeaters that repair gave the wrap nets had
followed the straight line between the pins, through the lanes, and the
legalizer had put them into the south margin, 229 of the 260 on SRAM 0's nets
(as in r06). In the margin M6 and M7 are closed, so those nets ran off their
layers on M2 and M4, and one bit took 905 um for a span of 456 um. The same
nets were the crowding in the margin in every failed attempt. The review also
found that the top's port buffers on the ADC and equalizer ports came back
after their removal, and that the layer rule of the wrap nets had caught the
whole ``scan_en`` tree, 141 nets, through the wrap flops' scan enables, and
the trunk rule the ``rx_clk`` chains in the margin.

With those fixed, each wrap net was carried along the strip by a chain of
buffers about 75 um apart, placed by script and spread by bit, so that the
wrap paths took their place in the strip:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Strip (um)
     - Die (um2)
     - WNS
     - Crowded
     - Verdict, tightest area
   * - 15
     - attempt 11 with the wrap chains and the fixes
     - 10.78
     - 68,552
     - -98.4
     - 625
     - will not route, strip 128,700 of 144,500 predicted violations
   * - 16
     - the same at a larger die
     - 12.13
     - 69,192
     - +2.2
     - 0
     - will route; after the clock tree the SRAMs' clock came 314 ps after
       the lanes' pins (global routes), SRAM 0's data to lane 7 missed by
       220 ps, and detailed routing still had 24,000 violations after 8
       rounds, so the run was stopped
   * - 17
     - the same at a larger die
     - 13.75
     - 69,959
     - -5.0
     - 0
     - will route (not taken further)

The channel layout thus needs a new clock tree for the SRAMs and more room
for the wrap chains before it can close. That was not done in this session;
its scripts are kept on the branch ``outline-attempts`` (commit ``c384ebc``).

The top's logic went back into the strip, with the scripts of r06 and the
chained tone sum, the spare cells and the corrected layer rule, to find the
smallest strip that routes and closes. Each run went through the clock tree,
repair and global routing, and the ones marked routed to the ECO:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Strip (um)
     - Die (um2)
     - Placement check
     - Global route WNS, hold
     - After the ECO
   * - 18
     - 20.23
     - 73,029
     - will route
     - -58.9, +10.5
     - (not taken further)
   * - 19
     - 16.18
     - 71,110
     - will route
     - +14.8, +10.5
     - 0 router violations, +32.6 and +16.4 ps
   * - 20
     - 15.37
     - 70,727
     - will route
     - +9.8, +10.4
     - 0 router violations, +31.0 and +33.1 ps
   * - 21
     - 14.56
     - 70,342
     - may not route (519 crowded)
     - +0.7, +11.7
     - stopped in detailed routing
   * - 22
     - 13.21
     - 69,704
     - will not route (510)
     - 
     -
   * - 23
     - 11.59
     - 68,937
     - will not route (1,026)
     -
     -

The layout of attempt 20 (15.4 um) was built again by the flow itself and
signed off: every check passed but ``levels`` (the lane's GDS had been
streamed again after its own run) and the outline. The project's checks then
found the clock tree over its targets:

.. code-block:: text

   FAIL slow: core_clk insertion: 627 ps at most over 25558 registers (limit 600)
   FAIL slow: core_clk skew across the hierarchy: 110 ps (limit 100)
   FAIL flat timing: func fast setup 231.4 ps (tns 0.0), hold -12.1 ps (tns -17.3)

Every one of the top's 2,262 registers arrived at 580 to 627 ps, against 502
to 528 ps in the tree builder's estimate on global routes, while the lanes'
pins came about 50 ps later than estimated. The top's tree is balanced to the
estimator's gated registers, and in the narrower strip its wires ran longer
and on thinner layers than the builder priced them. The flat hold miss was the
register file's chain input, whose budget counts from the mean arrival of all
registers, lanes included, which the late top tree left 115 ps early at FF.

Two runs followed from the same placement flow, each timed flat at SS and FF
on its routed layout (``make check-clocks-top``'s script):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Insertion (ps)
     - Skew (ps)
     - ECO setup, hold (ps)
   * - 20
     - strip 15.4 um, as built
     - 627
     - 110
     - +30.9, +9.3
   * - 24
     - every clock net over 15 um (40 before) at double width on M6 and M7
     - 616
     - 104
     - +31.7, +9.8
   * - 25
     - strip 20.2 um
     - 588
     - 48
     - +34.5, +22.0

Attempt 24 is the one structural change tried on the top's tree. It shortened
the tree by 11 ps and took 6 ps off the skew, not enough for the cap, and was
not carried into the 20.2 um layout, which meets the targets without it.

Result
------

Three different, well-founded floorplans missed the outline: logic in the
channels with the frozen RTL (1), the chained sum with the estimator left to
the placer (2, 3, 5), and the units kept by data flow (8, 9, 15, 16). With
the logic in the strip, 15.4 um is the smallest strip tried that routes and
meets setup and hold, but only 20.2 um also meets the clock tree's targets.
The flow therefore builds the die of attempt 25, 73,029 um2, 8.2% over the
goal, which stays in ``signoff/pending`` with this figure. Its starting
utilization over the strip's rows stays pending too.

.. image:: img/r07_a1_place.png
   :width: 600

Attempt 1: the top's logic in the channels above the SRAMs (grey), the strip
and the margins kept for buffers.

.. image:: img/r07_a5_place.png
   :width: 600

Attempt 5: the estimator spread over the central channels.

.. image:: img/r07_a9_place.png
   :width: 600

Attempt 9: one box for each unit, stacked from the strip down in its channel.
