Oleron-PJC integration notes
============================

``pjc_top`` is a hard block of 452.358 x 149.040 um in ASAP7. It holds eight hardened lanes (``pjc_lane``) in a row along its
south edge, a 128x64 two-port SRAM in the channel beside each lane, and the
top's estimator, control and AXI4-Lite register file. ADC words enter on the
south edge under their lane, corrected words leave on the north edge over it,
and every clock, reset, test and AXI4-Lite pin is on the west edge, except the
scan ports of the lanes' chains, which stand on the north edge above their
lanes. The block routes on M2 to M7 and carries its supply grid up to M9. You
place it as one macro from the views that ``make handoff`` writes, and time it
with its Liberty views and their constraints.

The hand-off is release 1.4, which reads 0x504A4302 in ``ID``. It restarts
the enable sequence by itself after an alignment error (:doc:`spec`, section
"Restart after an alignment error"), also when the ADC stops lane clocks
across the relock or before the lanes are aligned again. Release 1.4 is a new
full-mask build of both levels, lane and top, so you need every mask layer and
every view of this hand-off. Its ports and their clocks are those of release
1.3, and the lane's clock-domain crossings, with their constraints, are
unchanged.

The figures below come from release 1.4's layouts: from its sign-off runs
(run record r21) and from the runs made on the same layouts afterwards (run
record r22), as each says. Every figure that rests on the SRAM's
typical-only model is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - What the chip must give it
   * - ``core_clk``
     - 888.9 ps
     - The chip PLL's clock. The block's port budgets count from the mean
       arrival of ``core_clk`` at the block's own registers, so balance the
       equalizer's tree to that insertion: 439 ps at the slow corner, 348 ps
       at the typical and 300 ps at the fast corner in release 1.4 (``make
       handoff-arrival``, run record r22). Release 1.4 built the block's
       clock tree anew, and the notes of release 1.2 gave 448, 354 and
       303 ps, so a chip balanced to an earlier release must be balanced
       again. No flop may be more than 600 ps from the pin, and the furthest
       is 480 ps at SS (``make check-clocks-top``, run record r21).
   * - ``axi_clk``
     - 1777.8 ps
     - ``core_clk`` divided by two in the chip clock unit, edge-aligned with
       ``core_clk`` at the block's pins. Paths between the two trees are timed
       as synchronous, and any skew between the two pins adds to them.
   * - ``rx_clk0`` to ``rx_clk7``
     - 888.9 ps nominal, high for 45 to 55% of the period
     - One per lane from the ADC's output divider, asynchronous to
       ``core_clk`` and to each other. ADC data is timed against
       ``rx_clk<k>`` at lane ``k``'s own clock pin, which the block's route
       reaches 28.5 ps (lane 0) to 245.0 ps (lane 7) after the port at SS on
       release 1.4's extracted routes (``make handoff-arrival``, run record
       r22).
   * - ``scan_clk``
     - 10 ns
     - Scan shift only. Hold it low in functional mode.

Each timing view carries the insertion delay of its clocks in its clock tree
arcs, so a chip-level timer that propagates clocks into the view sees the
latency that you balance to.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in every domain that they reset. They can be asserted together
or alone, at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum assertion
     - After release
   * - ``core_rst_n``
     - the top's core domain and each lane's core and ``rx_clk`` domains
     - 16 ``core_clk`` cycles
     - logic leaves reset on the fourth rising edge of its clock and takes
       its first transfer on the fifth
   * - ``axi_rst_n``
     - the register file, whose reset values disable the canceller
     - 8 ``axi_clk`` cycles
     - AXI4-Lite takes no transfer for 4 ``axi_clk`` cycles

The ``core_rst_n`` length covers four cycles of each ``rx_clk``, which must
therefore be running while it is asserted. Inside the block the release is
bounded to one period of the clock that it resets, from the pin.
:doc:`spec`, section "Resets", gives the behaviour of each reset.

Port budgets
------------

Budgets are counted from the mean clock arrival at the block's registers,
except the ADC budget, which counts from ``rx_clk<k>`` at lane ``k``'s clock
pin. The constraints of each timing view (``pjc_top_<corner>.sdc``) give the
same budgets as delays at the ports, with the clock arrival of that corner
taken in, so you read them as they are.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``adc_data<k>``, ``adc_mark<k>`` in
     - func
     - ``rx_clk<k>`` at lane ``k``'s pin
     - 420
     - 150
   * - ``eq_data<k>``, ``eq_valid<k>`` out
     - func
     - ``core_clk``
     - 400
     - 0
   * - ``s_axi_*`` in and out
     - func
     - ``axi_clk``
     - 800
     - 0
   * - ``scan_in``, ``scan_out`` of chains on core and ``rx_clk`` trees,
       ``scan_mode``, ``scan_en``
     - func
     - ``core_clk`` or ``rx_clk<k>`` at the lane pin
     - 266.7
     - 0
   * - ``scan_in[34]``, ``scan_out[34]``
     - func
     - ``axi_clk``
     - 533.3
     - 0
   * - every data port
     - scan_shift
     - ``scan_clk``
     - 3000
     - 0

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF in all constraints. The block ignores address bits ``[1:0]`` and data bits
``[31:17]`` with their strobe ``s_axi_wstrb[3]``, so those inputs drive nothing.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Slow, typical, fast
   * - ``VDD``
     - M9 straps 2 um wide at 12.5 um pitch across the block
     - 0.63, 0.70, 0.77 V
   * - ``VSS``
     - M9 straps between the ``VDD`` straps
     - 0 V

The block has one supply domain and feeds its lanes through its own grid. The
static drop may be 3% per rail, of which the top takes 2.3% and each lane
0.7%. The top's figure assumes one bump array of 50 um pitch on M9 whose sites
alternate between ``VDD`` and ``VSS``, so each rail has every other site. The
sites lie at x = 13.33 + 50i um (i = 0 to 8) and y = 27, 77 and 127 um from the
block's origin, ``VDD`` where i plus the row's index is even, and the analysis
feeds each 16 um pad at five points 4 um apart along every M9 strap of its
rail under it. The block holds 27 whole pads of this array, 14 ``VDD`` and 13
``VSS``. With this map the top reads 1.89% on ``VDD`` and 1.11% on ``VSS``,
and a lane 0.52% and 0.53% (the sign-off's ``ir`` check, run record r22).

The block does not choose where your array falls, so the map is a condition
of integration. The same analysis was run on release 1.4's layout, outside
sign-off, with the array moved by the offsets below (run record r22):

.. list-table::
   :header-rows: 1

   * - Array moved by (x, y)
     - Whole pads on the block
     - ``VDD``
     - ``VSS``
   * - 0, 0 (the map above)
     - 27
     - 1.89%
     - 1.11%
   * - 25 um right, 25 um up
     - 18
     - 2.10%
     - 1.75%
   * - 25 um right
     - 27
     - 1.94%
     - 1.52%
   * - 25 um up
     - 18
     - 1.86%
     - 1.55%
   * - 25 um left
     - 27
     - 1.95%
     - 1.45%
   * - 25 um down
     - 18
     - 2.26%
     - 1.40%
   * - 12.5 um right, 12.5 um up
     - 27
     - 1.80%
     - 1.25%
   * - 12.5 um right, 12.5 um down
     - 27
     - 1.88%
     - 1.31%
   * - 25 um right, 25 um down
     - 18
     - 2.36%
     - 1.54%
   * - 12.5 um left, 12.5 um down
     - 24
     - 2.78%
     - 1.97%

Give the block the array at one of the first eight offsets of the table,
which keep the top within its 2.3% on both rails. The last two exceed it on
``VDD``, both at SRAM 0 at the block's west edge, where the drop is set by how
far the nearest whole ``VDD`` pad lies: with a lane's 0.52% the first stays
within the 3% of a rail (2.88%) and the second does not (3.30%). If your
array falls at one of those two offsets or anywhere else, the top's drop must
be analyzed with your map (``scripts/bump_map.py --shift-x X --shift-y Y``
writes it for an offset of X and Y pitches) before the block is accepted.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - whole block at the workload, TT, lanes and SRAMs included
     - 222.1 mW
     - top sign-off of r21
   * - standard cells at full load, TT, SRAMs left out
     - 148.4 mW
     - ``make check-idle-power`` on r21's layout (run record r22)
   * - standard cells idle, clocks running and the canceller disabled
     - 5.23 mW, 3.5% of full load, at most 12% allowed
     - ``make check-idle-power`` on r21's layout (run record r22)
   * - each SRAM in the drop analysis
     - 8.4 to 8.7 mW, against the 2.5 mW that the specification assumes. A
       static drop only grows with current, so this bounds the
       specification's case from above.
     - the sign-off's ``ir`` check on r21's layout (run record r22)

In idle the root clock gates stop the lanes, the estimator and the SRAMs, so
only the trunks up to the gates, the register file, the enable sequencer and
leakage remain.

SRAM model
----------

The SRAMs are the kit's ``fakeregfile_128x64``. Its Liberty file has a
typical corner only, so every corner's constraints take it and derate its
delays by 10%, early and late. Its timing paths (the SRAM data to and from the
lanes and lane 7's east samples from SRAM 0), its power and the drop round
it are therefore estimates, and so is every figure above that includes them.
The kit has no layout of it: ``pjc_top.gds`` holds each SRAM as an empty cell
named ``fakeregfile_128x64``, which you must fill with the memory's own
layout.

Scan
----

The block has 35 chains. ``scan_in[4k+j]`` and ``scan_out[4k+j]`` are chain
``j`` of lane ``k``, where chains 0 and 1 run on the lane's core tree and 2
and 3 on its ``rx_clk`` tree. Chains 32 and 33 run on the top's core tree and
chain 34 on its ``axi_clk`` tree. Together they hold 43,035 flops, 5,086 in
each lane and 2,347 in the top's own chains (``make check-scan-top``, run
record r22).

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold ``core_clk`` and
``axi_clk`` low, and clock ``scan_clk`` at up to 100 MHz. Every clock root
then selects ``scan_clk``. The kit's scan flop has an inverting output only,
so every stage of a chain inverts and a chain of odd length returns its
pattern inverted. ``make check-scan-top`` (``scripts/scan_shift.py``) shifts a
random pattern through every chain of the final netlists in the simulator,
with the other inputs held low, and finds each chain's length. Its bench is a
starting point for your own. :doc:`floorplan`, section "Scan chains", gives
the chains of the lane.

Hand-off files
--------------

``make handoff`` reads the final layouts of both levels and writes these files
into ``build/handoff``. It fails if one is missing or empty, or names a folder
of the machine that wrote it. All constraints are in ps and fF and begin with
``set_units`` to say so. The lane's pins are listed in :doc:`lane_pins`.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``pjc_top.gds``
     - the top with its lanes and the kit's cells, SRAM cells empty
     - the top's final GDS, streamed by KLayout from its DEF with the lane's
       GDS merged in
   * - ``pjc_lane.gds``
     - the lane
     - the lane's final GDS
   * - ``pjc_top.lef``
     - abstract: pins where they are, and every layer in use blocked over the
       die
     - written by the router from the top's final database
   * - ``pjc_lane.lef``
     - abstract: pins on M4 to M6, M1 to M6 blocked
     - written by the router from the lane's final database
   * - ``pjc_top_slow.lib``, ``_typ``, ``_fast``
     - timing view of the top, functional mode
     - written by the router, one corner a session, from the functional
       constraints without the port drivers, with the lane's views of that
       corner and the parasitics below
   * - ``pjc_top_slow.sdc``, ``_typ``, ``_fast``
     - constraints of the view of that corner: clocks, port budgets as delays
       at the ports, drivers and loads
     - the same session's constraints, each budget resolved at the port, and
       the reset release bounds restated by clock (see "Exceptions in the
       timing views"). The block's derates stay in the view.
   * - ``pjc_lane_slow.lib``, ``_typ``, ``_fast``
     - timing view of the lane, functional mode
     - written by the router in the same way, on the lane's own extraction
   * - ``pjc_top.v``, ``pjc_lane.v``
     - gate netlists without taps and fill
     - written by OpenROAD from the final DEF
   * - ``pjc_top.spef``, ``pjc_lane.spef``
     - parasitics of each netlist, for every corner
     - extracted by OpenROAD from the final DEF with the kit's rules, which
       hold a single model
   * - ``pjc_top.func.sdc``, ``pjc_top.scan_shift.sdc``, ``pjc_lane.func.sdc``,
       ``pjc_lane.scan_shift.sdc``
     - constraints of each level's netlist in each mode, with propagated clocks
     - written by the router from the final layout at all three corners, with
       each budget's reference register resolved, so they need no other file

``make handoff-check`` reads the views as you would. It reads each level's
netlist constraints into its netlist alone and fails on any warning. At each
corner it then times the top flat on the final netlists and parasitics, and
again as one cell of ``pjc_top.lef`` and ``pjc_top_<corner>.lib`` in a wrapper
with the view's constraints, and compares the slack of every ADC, AXI4-Lite
and equalizer port. A port may read at most 5 ps better in the view than flat
and at most 75 ps worse. A port reads worse in the view for three reasons. An
output budget loses at the port the credit of the clock path that its
launching register shares with the reference register. Flat timing counts the
``core_clk`` budgets from a register of a lane, where the view counts them from
one of the top. And the router's timer, which writes the view, gives some of
the top's paths less slack than OpenSTA does.

Exceptions in the timing views
------------------------------

A timing view holds the block's arcs and checks, not its path exceptions.
When the router writes a view it leaves out every exception with ``-to`` or
``-through`` and warns once that it did. An exception that starts at a port
stays in the view's constraints, but the view reproduces it only where its
meaning does not depend on the clock trees inside the block. The table gives
every exception of both levels' constraints and what you apply when you time
the views.

.. list-table::
   :header-rows: 1

   * - Exception
     - Constraints
     - In the view
     - What you apply
   * - release bound of ``core_rst_n``, ``set_max_delay 888.9
       -ignore_clock_latency -from core_rst_n``
     - ``pjc_top`` func
     - restated by clock
     - the lines of ``pjc_top_<corner>.sdc`` for ``core_clk`` and every
       ``rx_clk<k>``, as they are
   * - release bound of ``axi_rst_n``, ``set_max_delay 1777.8
       -ignore_clock_latency -from axi_rst_n``
     - ``pjc_top`` func
     - restated by clock
     - the line of ``pjc_top_<corner>.sdc`` for ``axi_clk``
   * - ``set_false_path -hold -from`` both resets
     - ``pjc_top`` func
     - kept, and the view has no removal check on either pin
     - the line as written
   * - ``set_max_delay 600 -ignore_clock_latency -to u_lane*/core_rst_n``
       and ``set_false_path -hold`` to the same pins
     - ``pjc_top`` func
     - left out
     - nothing, because it cannot be stated at a port. It splits the release
       path at each lane's pin for timing the top on the lanes' views. The
       release bound of ``core_rst_n`` covers the whole path to the lanes'
       synchronizers.
   * - five crossing bounds, ``set_max_delay 700 -ignore_clock_latency`` from
       the launching flops to the first synchronizer stage or reading
       register, each with ``set_false_path -hold``
     - ``pjc_lane`` func
     - left out of the lane's view, and so of the top's
     - nothing, because both ends lie inside a lane and no path from a port
       meets them. The lane's sign-off times them, and ``pjc_lane.func.sdc``
       keeps them for its netlist.
   * - release bound of the lane's ``core_rst_n``, ``set_max_delay 700
       -ignore_clock_latency -from core_rst_n``, with its hold false path
     - ``pjc_lane`` func
     - the lane's view checks the pin against ``core_clk`` and ``rx_clk``
       with the lane's insertion taken off
     - nothing at the top's ports. ``pjc_top`` bounds its own path to each
       lane's pin (the 600 ps bound above), and its release bound reaches
       the lanes' synchronizers. No stand-alone constraints of the lane's view are
       handed off, so time ``pjc_lane`` alone on its netlist with
       ``pjc_lane.func.sdc``.
   * - release bounds and hold false paths of both levels in scan shift
     - ``scan_shift``
     - no view of scan shift exists
     - the ``scan_shift`` constraints of the netlists, which keep every
       exception

With the views alone you therefore lose no bound at the block's ports. You
cannot check the top's split of the release path at the lanes' pins or the
lanes' clock-domain crossings from them, and both are closed in the block's
own sign-off.

Each release bound ignores clock latency and limits the path from the reset
port to the synchronizers of a domain to one period of that domain's clock.
The view checks the reset pin against each clock pin with the clock's
insertion to the synchronizer already taken off. Applied as written, the
bound would read that insertion as slack, and ``core_rst_n`` would read 244
to 431 ps better through the view than flat at the slow corner. The view's
constraints therefore split each bound by the clock that captures it and take
off that clock's insertion at the block's synchronizers at the view's corner,
for example:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] -to [get_clocks {rx_clk7}] 459.9527

The insertion is the early arrival at the synchronizer's clock pin. Inside a
lane it is the arrival at the lane's clock pin plus the lane view's latest
clock tree delay (``max_clock_tree_path``), because the lane's view gives no
tighter bound that holds for its synchronizers. The restated bound is
therefore tighter than the flat one by the spread of the lane's tree, so
``core_rst_n`` reads up to 40 ps worse through the view than flat. The
arrivals are taken with the port drivers of the view's constraints. The
restated bounds of release 1.4's views (run record r21) are these.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``core_rst_n``
     - ``core_clk``
     - 461.3
     - 556.1
     - 605.9
   * - ``core_rst_n``
     - ``rx_clk0``
     - 645.0
     - 712.7
     - 749.9
   * - ``core_rst_n``
     - ``rx_clk1``
     - 618.6
     - 691.8
     - 732.1
   * - ``core_rst_n``
     - ``rx_clk2``
     - 592.1
     - 670.3
     - 713.5
   * - ``core_rst_n``
     - ``rx_clk3``
     - 565.9
     - 649.4
     - 695.7
   * - ``core_rst_n``
     - ``rx_clk4``
     - 536.4
     - 626.3
     - 676.1
   * - ``core_rst_n``
     - ``rx_clk5``
     - 508.8
     - 603.9
     - 656.8
   * - ``core_rst_n``
     - ``rx_clk6``
     - 482.4
     - 583.2
     - 639.3
   * - ``core_rst_n``
     - ``rx_clk7``
     - 457.6
     - 563.1
     - 622.0
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1382.5
     - 1482.5
     - 1538.2

``make handoff-check`` times the release of each reset at each clock flat
and again through the view with these lines, and holds the two to the same
5 ps better and 75 ps worse as the ports. It fails if a clock is released in
one and not the other, or if a hold check appears on one side only. On
release 1.4's layouts it gave these worst slacks (run record r21).

.. list-table::
   :header-rows: 1

   * - Reset
     - Corner
     - Flat (ps)
     - View (ps)
     - View less flat (ps)
   * - ``core_rst_n``
     - slow
     - 326.82
     - 287.40
     - -39.88 to -30.78
   * - ``core_rst_n``
     - typical
     - 462.41
     - 433.00
     - -29.95 to -24.54
   * - ``core_rst_n``
     - fast
     - 537.98
     - 511.95
     - -26.29 to -23.88
   * - ``axi_rst_n``
     - slow
     - 1649.95
     - 1644.96
     - -5.00
   * - ``axi_rst_n``
     - typical
     - 1692.86
     - 1689.60
     - -3.26
   * - ``axi_rst_n``
     - fast
     - 1712.42
     - 1709.75
     - -2.67

Open items
----------

* The design is not signed off on one item. Both levels give SIGNOFF PASS,
  but ``make check-utilization`` fails: the top's starting utilization is
  27.1% of its logic rows against the specification's 52% (27.3% in release
  1.3), because the rows are the strip's, whose height routing and the clock
  trunks set. It stands among the project's pending items with its figure
  and cause.
* The block's drop stays within its share only for the array offsets that
  "Supplies and bumps" names.
* Exceptions that end inside the block are left out of the timing views
  (see "Exceptions in the timing views"). The reset release bounds are
  restated by clock and are up to about 40 ps stricter than flat timing,
  because a lane's share counts its latest internal insertion.
* There is no timing view of scan shift. Shift is timed on the netlists with
  their ``scan_shift`` constraints. The top's own shift constraints, read
  with the lanes' functional views, clock each lane's receive-side chain ports
  (``scan_in[4k+2]``, ``scan_in[4k+3]`` and their outputs) from the
  ``rx_clk`` ports, which is not how the block runs in shift. Only flat timing
  (``make top-flat-timing``) times them as built, through the lanes'
  ``scan_clk`` pins.
* Capture under ``scan_mode`` with ``scan_en`` low is not constrained.
