r05: top clock trees, routing and the first whole sign-off run
==============================================================

The top was re-synthesized and placed at 13 taps on the routed lane's views,
then taken through its clock trees, repair, global and detailed routing, an
ECO stage and the GDS merge with the lane's GDS. The whole sign-off ran on
that layout with ``signoff/pjc_top.toml`` (the lane's own run had passed, so
the ``levels`` check passed).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - place
     - +1.8
     - 0
     - +9.7 (ideal clocks)
     - 0
     -
     - 2,027
     - 15,382
   * - clock tree
     - -302.3
     - -9,224.9
     - -55.7
     - 0
     -
     - 2,073
     - 15,635
   * - repair
     - +47.9
     - 0
     - -60.4
     - 0
     -
     - 2,074
     - 15,725
   * - global route
     - -39.8
     - -530.2
     - +11.5
     - 0
     -
     - 2,264
     - 17,850
   * - final (ECO)
     - -9.6
     - -13.0
     - +12.3
     - 0
     - 0
     - 2,342
     - 18,711

Area and cells are the top's own standard cells. The clock tree's first pass
clocked the top's flops far from the lane pins' arrival, and repair then took
setup back to +47.9 ps at the price of hold. Routing lost 40 to 90 ps on the
long nets of the strip, and the ECO stage recovered most of it.

Whole sign-off
--------------

On the layout of this run every check passed but four::

  FAIL  ir          drop/VDD 8.93% (at most 2), 62.5 mV at u_ram2.u_mem
                    drop/VSS 9.68% (at most 2), 67.8 mV at u_ram0.u_mem
  FAIL  slack       setup/func/SS -0.018 ns, scan_in[17] to u_lane4/scan_in[1],
                    5 of 6347 endpoints; hold/func/FF -0.007 ns,
                    axi_reset_pipe[1] to u_regfile.clear_seen, 2 endpoints
  FAIL  electrical  slew/func/SS 336 pins over, worst rebuffer8/A 0.884 ns
                    (at most 0.32)
  ERROR record      runs/signoff.csv has no row for pjc_top
  PASS  levels      build/signoff/pjc_lane/report.json says PASS
  PASS  drc, lvs, routing, equiv, rtl, gatesim, coverage, mutants, crossings
  figures: power_mw=222.6 (macro 212.0) clock_latency_ns=0.518
           clock_skew_ns=0.090 all_levels_cells=158171

Diagnosis: the drop peaks under the SRAMs in the channels, where the M5
macro grid joins the M7 straps over a short stretch; the supply of the eight
lanes (144 mW of the 222.6) also crosses it. The failing setup paths run from
the scan input ports to lane 4 across the strip in functional mode. The slow
pins are repeaters that timing repair put on the long strip nets after
routing, whose loads it did not re-check for slew. These stand in
``signoff/pending`` with their figures. The top's flops see ``core_clk``
518 ps after the block pin at SS, above the 320 ps that the plan gives the
top, so the flat insertion to the lanes' flops is likely above 600 ps; the
flat measurement has not been run.

.. image:: img/pjc_top_place.png
   :width: 600
