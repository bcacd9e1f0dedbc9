r14: the clock trunks balanced on extracted wires
=================================================

The release build of commit ``d5fb8e2`` (run record r12) missed three clock
figures: the top's sign-off failed port skew on its two core_clk port
registers (59.8 ps at SS against 44.4 ps), and ``make check-clocks-top`` read
599 ps of insertion and 128 ps of skew across the hierarchy at SS (105 ps at
TT), against the working targets of 540 ps and 60 ps and the specification's
100 ps.

Cause
-----

The clock stage sets the trunks' delay cells on global routes, with the wire
values of run record r10. On that layout the routed, extracted wires put the
register trunk 67 ps after the target (the lanes' pins plus the lane's latest
internal insertion) where the global routes had put it 28 ps after, and the
estimator and SRAM trunks 18 and 19 ps after. The first head of the two top
chains (``u_regfile.errors[16]``, on the register trunk) therefore stood
74 ps after the second (``u_est.u_sum.u_step3.g_delay.delay_i[1][14]``, on the
estimator trunk) in the router's extraction and 120 ps after it in the
sign-off's, and the register trunk's registers were the deepest sinks of the
block. Flat, with the lanes' netlists and extraction, the groups read at SS:

.. list-table::
   :header-rows: 1

   * - Group (SS, flat)
     - Before (r12 layout)
     - After the balance
   * - SRAM clock pins
     - 492 to 545 ps, mean 515
     - 484 to 503 ps, mean 496
   * - estimator registers
     - 501 to 545 ps, mean 514
     - 481 to 508 ps, mean 497
   * - other ungated top registers
     - 549 to 599 ps, mean 566
     - 485 to 508 ps, mean 501
   * - lanes' registers (pins plus own tree)
     - about 484 to 499 ps
     - about 483 to 497 ps

Fix
---

A stage of its own (``flow/top/balance.tcl``) now runs between detailed
routing and the timing ECO. It extracts the routed top, measures each trunk's
registers, each tap's registers, the two chain heads and the axi_clk tree at
both corners, takes delay cells out of a chain from its source end or adds
them ahead of a root, tap or head, places the new cells with every other cell
held, routes the changed nets, extracts again and measures again, in two
rounds. Counts are judged at the slow corner, where the insertion and skew
are largest: a first version that judged by the mean of both corners took out
cells that the slow corner needed, since the top's SLVT trunks and the lanes'
trees part by about 7 ps between the corners. The trunks' cells are kept from
the ECO's repair again afterwards.

On the r12 layout (its ``route.odb``, then the ECO and fill stages of the same
commit) the stage took three cells from the register trunk's root and one
each from the estimator's and SRAMs', changed 16 cells at the taps, added one
ahead of a chain head and took three from the axi_clk chain, over the two
rounds; the router reported no violation after either round. Its report
(``reports/balance.txt``), in the router's extraction:

.. code-block:: text

   balance routed: target (lanes' pins plus the lane's latest register) 453.4 ps (slow) 299.5 ps (fast)
   balance routed: register trunk, 476 sinks, mean 520.6 ps (slow) 351.4 ps (fast)
   balance routed: estimator trunk, 1778 sinks, mean 471.9 ps (slow) 317.5 ps (fast)
   balance routed: sram trunk, 24 sinks, mean 472.5 ps (slow) 320.7 ps (fast)
   balance round 2: register trunk, 476 sinks, mean 457.7 ps (slow) 311.1 ps (fast)
   balance round 2: estimator trunk, 1778 sinks, mean 456.2 ps (slow) 307.6 ps (fast)
   balance round 2: sram trunk, 24 sinks, mean 455.8 ps (slow) 309.6 ps (fast)
   balance round 2: chain heads ... at 479.1 and 460.8 ps (slow), 326.6 and 311.2 ps (fast)

The router's extraction, with the lanes as their Liberty views, reads the
lanes' pins about 33 ps and the top's groups 42 to 45 ps earlier than the
flat timing with the lanes' netlists does. The balance compares groups, so in
flat timing the top's groups came out 5 to 10 ps after the lanes' registers,
which keeps the top's launch registers no earlier than the lanes' mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 layout
     - Balanced
     - Target
   * - core_clk insertion, SS / TT / FF
     - 599 ps at SS
     - 524 / 417 / 359 ps
     - 540 ps at SS (specification 600 ps)
   * - skew across the hierarchy, SS / TT / FF
     - 128 / 105 ps (SS / TT)
     - 54 / 50 / 49 ps
     - 60 ps (specification 100 ps)
   * - skew within a lane, SS / TT / FF
     - 14 ps at SS
     - 14 / 11 / 10 ps
     - 80 ps
   * - sign-off port skew of core_clk, SS / TT / FF
     - 59.8 / 48.3 / 41.8 ps
     - 25.7 / 22.6 / 20.5 ps
     - 44.4 ps
   * - setup, hold after the ECO (flow's report)
     - +31.0, +9.0 ps
     - +30.8, +9.0 ps
     -

The clock figures are ``scripts/clock_tree.tcl`` at each corner on the flat
top with the lanes' netlists, the port skew the sign-off's ``clocks`` check
(``signoff run --only slack,clocks``, which passed slack and failed only
because the pending row for port skew no longer fails). The ECO added 839
hold and repair cells after the balance, where it had added 934 without it.

Strips with the balance
-----------------------

With the grid of run record r13 (more M7 over the lanes and a second M5 set
in the channels) and the balance stage, the top was laid out again from its
floorplan at smaller strips (``STRIP_FLOOR``), each with the lane of the r12
build:

.. list-table::
   :header-rows: 1

   * - Strip (um)
     - Die (um2)
     - Result
   * - 12
     - 69,192
     - global routing stopped on overflow (GRT-0116) in 42 places, most at
       the south-west corner where the ADC and rx_clk ports enter
       (x 13 to 18 um, y 0 to 3.4 um) and five at x = 50 um near the north
       edge
   * - 13
     - 69,703
     - global routing stopped on overflow in 3 places, each one track over,
       all at x = 50 um, y 138 to 144 um
   * - 14
     - 70,087
     - routed with no router violation; setup +30.5 ps at SS, hold +10.0 ps
       at FF (flow's report); core_clk insertion 540 ps at SS and 363 ps at
       FF, skew across the hierarchy 60 ps at SS and 44 ps at FF
   * - 15 (the r12 layout, balanced)
     - 70,598
     - routed; setup +30.8 ps, hold +9.0 ps; insertion 524 ps at SS and
       359 ps at FF, skew 54 ps at SS and 49 ps at FF

At 13 um the three places lie at the east edge of the register file's
region, over lane 0's east half, where the register file's read multiplexer
is packed against the region's edge and its nets cross the region's border
along the strip (the picture below, 20 to 90 um along the strip; the
register file's region is shaded). At r11's 13 um attempt, before the grid of
r13 took the M5 and M7 tracks, the same strip had routed. No fix was tried.
At 12 um most of the overflow lies in the south margin under lane 0's
south-west corner, where M6 and M7 are blocked and the ADC and rx_clk ports
enter.

At 14 um the balance stage found the estimator trunk 47 ps early on the
routed wires, where at 15 um it had been 18 ps late, and brought every trunk
within 8 ps of the target; the insertion and skew then stood exactly on the
working targets of 540 ps and 60 ps at SS. Of the two smallest strips that
route, 15 um is chosen by its clock figures on extracted wires: it keeps 16 ps
of insertion and 6 ps of skew in hand where 14 um keeps none, for 511 um2
(0.7%) more die. The 14 um attempt
ran at six threads and the release at eight, so its figures would not repeat
exactly in the release. Release 1.1 takes 15 um. Not run on the 14 um
attempt: the sign-off, the shift offsets and the IR analysis.

.. figure:: img/r14_s13_repair.png

   The 13 um attempt after repair, 20 to 90 um along the die, with the grid
   left out of the picture.

.. figure:: img/r14_s12_repair.png

   The 12 um attempt after repair, the south-west corner (0 to 70 um along the
   die, 0 to 40 um up), with the grid left out of the picture.

.. figure:: img/r14_s14_final.png

   The routed 14 um attempt.
