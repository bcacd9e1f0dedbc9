r13: the grid against a shifted bump array
==========================================

With the bump array shifted by half a pitch in x and y, the top of release 1.0
read 2.39% on VDD at SRAM 0, over its 2.3% share. These runs rebuilt that
layout (20.2 um strip, the builder's clock tree) from its grid stage with the
grid of commit ``7096059`` and ran the sign-off's IR check alone on each bump
map, with DRC and LVS once.

Cause
-----

The nearest VDD bump of the shifted array stands 32 um east of SRAM 0, over
lane 0. A network rebuilt from the IR run's grid and solved outside the
sign-off (17.7 mV against its 16.7 mV) put 0.6 mV on the M9 strap, 0.25 mV on
V8, about 15 mV along the M8 straps running west over lane 0 and channel 0,
and about 2 mV in the SRAM's own grid (V4 the largest at 0.83 mV). M8 is the
top's only horizontal layer over a lane and already at 2 um every 6 um, the
most that the spacing of long M8 wires allows, so the lever is the vertical M7
over the lanes, which decides how many M8 straps share the current. Denser
SRAM-grid straps gained at most 0.17 points and would take tracks that 102 M6
and 75 M7 nets over SRAM 0 use.

Fix
---

Two more M7 sets over the lanes (pairs every 1.8 um, 0.54 um inside the lane
edges) and a second M5 set in the channels below the strip (pairs every
2.7 um, clear of the pin gaps beside the SRAMs), both cut back after the grid
is built so that the strip keeps its tracks. The M5 set answers the next
worst cell once SRAM 0 improved, a clock buffer at the top of channel 4 at the
end of a row piece 4 um from its only M5 strap (2.56% in an intermediate
build). M9 is unchanged.

.. list-table::
   :header-rows: 1

   * - Array moved by (pitches)
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - 0, 0 (stated map)
     - 2.17%
     - 1.92%
     - 1.31%
     - 1.11%
   * - 0.5, 0.5
     - 2.39%
     - 2.10%
     - 2.06%
     - 1.76%
   * - 0.5, -0.5
     - 2.99%
     - 2.40%
     - 1.78%
     - 1.55%
   * - -0.25, -0.25
     -
     - 2.68%
     -
     - 1.93%

Six more offsets passed after the change: (0.5, 0) 1.95% and 1.53%, (0, 0.5)
1.75% and 1.58%, (-0.5, 0) 1.89% and 1.47%, (0, -0.5) 2.30% and 1.29%,
(0.25, 0.25) 1.83% and 1.28%, (0.25, -0.25) 1.95% and 1.18%.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 623 s
   FAIL  ir           1 of 2 items passed, 618 s
           fail drop/VDD: 2.5587 % (at most 2.3), 17.9 mV at clkbuf_3_7__f__04489_ (234.792, 132.03)
   PASS  drc          3 of 3 items passed, 822 s
   PASS  lvs          7 of 7 items passed, 271 s

The failing line is the intermediate build before the M5 set. DRC passed with
258 rules, judging 154 of the 768 windows, with no M8 marker; unjudged markers
rose from 238,928 to 371,400 in the same 16 rules, mostly the V6 and V7
via-width rules on the added vias. The rebuilt layout routed with no overflow
and no router violation, setup +30.7 ps and hold +13.0 ps in the flow's own
report.

Open: the offsets (0.5, -0.5) and (-0.25, -0.25) exceed the top's share at
SRAM 0, where the nearest whole VDD pad lies 45 um or more away; with a lane's
0.51% the second breaks the 3% of a rail (3.19%). No fix short of a change of
the M9 pattern, an interface change, was found. Not run: the shifted maps on
the release 1.1 layout.
