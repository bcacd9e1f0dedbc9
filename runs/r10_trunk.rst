r10: the designed core_clk trunk and the lane's shift budget
===========================================================

Release 1.0 left the top's core_clk tree to the builder, which reached the
lanes' pins at 361 to 384 ps at SS and the registers behind the estimator's
gate at 588 ps, and each lane carried about 1,450 hold cells, many of them for
scan shift. These runs built the trunk by script and gave the lane a shift
budget. The top runs used the layout flow of commit ``e710577`` or the drafts
before it, each from the synthesized netlist of release 1.0.

Trial chain
-----------

One chain of buffers was placed alone on a 20 um high die, routed on M6 and M7
and extracted with the kit's rules, and timed at each corner with the 5%
derate (stage delay, buffer to buffer):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Spacing (um)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``BUFx12f_ASAP7_75t_L``
     - 60
     - 27.4
     - 20.8
     - 17.2
   * - ``BUFx16f_ASAP7_75t_L``
     - 80
     - 34.1
     -
     - 22.4
   * - ``BUFx16f_ASAP7_75t_L``
     - 120
     - 43.0
     -
     -
   * - ``BUFx24_ASAP7_75t_L``
     - 120
     - 49.1
     -
     -

So a chain on its own costs 0.36 to 0.46 ps/um at SS. An 80 um net of that
chain had 7.6 fF and 1.09 kOhm.

In the strip
------------

The first trunk of the flow (eight stages of ``BUFx16f`` 80 um apart, LVT)
reached the lanes' pins at 451 to 458 ps at SS once routed and extracted, 75
ps later than the builder's tree. Its 80 um nets had 21 fF and 1.33 kOhm:
neighbours at the default spacing on both sides nearly triple the
capacitance. The router draws every segment of the trunk rule at the default
width (``TAPER`` on every segment of the DEF), so the rule's double width never
took effect, and the kit allows no M6 width between 0.032 and 0.16 um anyway.
Five stages up to 120 um apart gave 393 to 397 ps, and SLVT buffers 345 to
348 ps, with the rule now at the minimum width and double spacing.

The first trunks were balanced on global routes priced with the kit's layer
values, which put the lanes' pins 30 ps early and the top's registers up to
120 ps early against the extracted layout, so the flat insertion reached 696
and 710 ps with 73 and 141 ps of skew. Pricing the wires at 1.25 times the
layer resistance and 1.5 times its capacitance, as extracted on the trunk's
nets, brought the balance within 30 ps of the extracted one on a 20 and a 15 um
strip (runs t2 and t4), though not on a 13 um strip (run record r11).

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Strip (um)
     - Lane pins, SS (ps)
     - Insertion, SS (ps)
     - Skew, SS (ps)
   * - t1
     - 8 stages, LVT, 80 um
     - 20.2
     - 451 to 458
     - 696
     - 73
   * - t1b
     - 5 stages, LVT, 120 um
     - 20.2
     - 393 to 397
     - 710
     - 141
   * - t2
     - 5 stages, SLVT, priced as extracted
     - 20.2
     - 345 to 348
     - 542
     - 62

The figures are from ``scripts/clock_tree.tcl`` on the extracted top, flat with
the lane's netlist.

Lane shift budget
-----------------

In shift the lane's receive tree starts at the ``scan_clk`` pin on the north
edge and reaches the mux on the south edge, 121 ps after the pin at SS, so it
trails the core tree by about 40 ps in mean. The lane's shift constraints had
both pins in phase, and repair padded every path between the trees.
Repairing hold from the same clock tree gave these counts:

.. list-table::
   :header-rows: 1

   * - Repair
     - Before
     - With the budget
   * - functional mode alone
     - 519
     - 519
   * - both modes
     - 1,131
     - 556
   * - scan shift alone
     - 612
     - 37
   * - hold cells in the final lane
     - 1,428 of 21,508
     - 847 of 20,916

The 612 stood on the ADC inputs (307), the SRAM read data (125), the neighbor
inputs (82), the synchronizers' first stages (53), the heads of chains 2 and
3 (13) and chain links (32). With the budget 35 of the 37 stand on the first
stages of the pointer and flag synchronizers, which take no exception.

The rebuilt lane (commit ``bb6ad4b``, 4 threads) passed every design check of
its sign-off: setup +44.1 ps at SS, hold +9.3 ps at FF in both modes, shift
setup +548.7 ps. Its ``record`` check failed on the figures that moved
(excepted endpoints 178 to 409, exceptions 20 to 21, power 17.89 to
17.37 mW), which the release run records. ``make check-idle-power-lane`` gave
17.45 mW at full load and 0.46 mW idle (2.6%), against 17.97 and 0.83 mW.

The top's first trunks gave the lead of the scan trunk over the lane trunk
(mux and its buffer, about 70 ps at SS and 48 ps at FF) with no delay cell,
and 14 to 27 ps at SS with one RVT buffer at the scan trunk's root, which
``scripts/clock_shift.tcl`` failed against the budget of 40 ps within 15 ps.
The flow now takes one SLVT delay cell there.

Not run here: the top's sign-off on any of these layouts.
