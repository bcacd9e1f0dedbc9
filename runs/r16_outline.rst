r16: the top at its outline
===========================

Release 1.1 (run record r15) met every target but the outline: its die was
473.688 x 149.040 um (70,598 um2) against 67,500 um2. The strip had been
tried down to the height that routing and the clocks set (r07, r11, r14),
but the width never was. Its channels were the largest multiple of 0.576 um
within 12 um (11.52 um) for an SRAM of 8.36 um, with a pin gap of 2.584 um,
and the east margin was 6 um. This record sizes the width to what it carries
(:doc:`../doc/floorplan`, section "Sizes"), then takes three strips under
the outline to the final layout. The lane is that of release 1.1, bit for bit.

Width
-----

The floorplan script prints the candidates by its own rules (row-snapped
strips, largest within 67,500 um2):

.. code-block:: text

   floorplan: pin gap 0.664 um with 31 vertical tracks for 17 nets
   floorplan: channel 0 9.864 um, channels 1 to 7 9.216 9.216 9.216 9.216 9.216 9.216 9.792 um, east margin 1.998 um for 48 nets
   floorplan:   11.520 11.520 6.000   473.688 um   8.346 um   67401.1 um2
   floorplan:   10.368  9.792 3.800   458.244 um  13.206 um   67430.6 um2
   floorplan:    9.792  9.792 2.000   455.868 um  14.016 um   67450.2 um2
   floorplan:   10.368  9.216 3.800   454.194 um  14.556 um   67447.8 um2
   floorplan:   10.368  9.216 2.000   452.412 um  15.096 um   67427.5 um2
   floorplan: strip 15.096 um (8.915 um at 52%), die 452.358 x 149.040 um
   macros: 8 lanes, 8 SRAMs, pin gaps 1.240 0.664 0.664 0.664 0.664 0.664 0.664 1.240 um
   floorplan: pin gap of SRAM 0 and M5 over its pin edge: 92 free M3+M5 tracks at the narrowest of 72.8/77.3/83.3/54.3/58.3 um, for 65 nets
   floorplan: pin gap of SRAM 1: 25 free M3+M5 tracks at the narrowest of 72.8/77.3/83.3 um, for 17 nets
   floorplan: channel 0: 236 free M5+M7 tracks at the narrowest of 51.4/68.1/84.8/85.9/131.9 um, for 96 nets
   floorplan: east margin: 52 free M5+M7 tracks at the narrowest of 4.3/23.3/54.3/68.3/81.3/113.3 um, for 48 nets

Attempts
--------

Every attempt below uses the 15.096 um strip unless it says otherwise, and
each was laid out from the floorplan with the lane views of release 1.1, from
the working tree as it then stood; commits ``693582a`` to ``72e8ccd`` hold
attempt 5's scripts.
Placement, clock trees and global routing gave the same DEF, bit for bit, at
six and eight threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Global route (setup at SS, flow's report)
     - Detailed route
   * - 1
     - channels 9.216 um, channel 0 10.44 um with SRAM 0 at its east side,
       one tie per SRAM, wrap register over channel 0
     - no overflow, +43.2 ps
     - 419 violations, 109 in channel 7 and 204 in the strip
   * - 2 (also 14.556 and 14.016 um, to global route)
     - attempt 1 with the write data nets kept from the repairs, the SRAM
       trunk's lead, the wrap buses on M5 to M7, the register file clear of
       lane 0's equalizer ports
     - no overflow at 15.096, 14.556 and 14.016 um; +13.3 ps at 15.096 um
     - 84 violations, at the lanes' north pins, in the south margin and in
       SRAM 0's gap
   * - 3
     - attempt 2 with channels 0 and 7 one x step wider than the others,
       SRAM 0 at channel 0's west side, at 1.272 um
     - no overflow, +25.1 ps
     - 620 violations, 560 at SRAM 0's pins: its origin is off the M5 track
       step, so no M5 track crosses its pin column
   * - 4
     - attempt 3 with SRAM 0 at 1.344 um, on the 0.192 um step
     - no overflow, +23.6 ps
     - 104 violations after one call; none after a second call of the
       router (the route stage now makes it where the first leaves any)
   * - 5
     - attempt 4 without the short M5 straps in the east margin
     - no overflow, +33.1 ps
     - 93 after one call, none after the second
   * - 6, 7
     - attempt 4 at 14.556 and 14.016 um
     - no overflow, +34.4 and +42.8 ps
     - 160 and 259 after one call, none after the second
   * - 8
     - attempt 5 at 14.016 um
     - no overflow
     - none after the second call

In attempt 1 the hold repair had put a buffer on most of the lanes' write
data nets, above or below the SRAM, so each such net turned in the 0.664 um
gap twice, and SRAM 7's read data for the first wrap register were kept to
M6 and M7, so they left its pin column through stacked vias. Channel 7, which
carries both, held 109 of the violations. The pictures below show channel 7
of attempt 1 (hold buffers in the rows above and below SRAM 7) and SRAM 0 of
attempt 3.

.. figure:: img/r16_c15_channel7.png

   Attempt 1, channel 7 (380 to 420 um along the die, 40 to 100 um up),
   placed cells after global routing, with the grid left out.

.. figure:: img/r16_c15c_sram0.png

   Attempt 3, channel 0 (0 to 30 um along the die, 40 to 100 um up), with
   SRAM 0 at the core's west edge, placed cells after global routing, with
   the grid left out.

Strips
------

Attempts 4 to 8 routed with no violation left. On the extracted wires after
the balance stage, ``make check-clocks-top`` read at SS:

.. list-table::
   :header-rows: 1

   * - Strip (um)
     - Die (um2)
     - core_clk insertion
     - Skew across the hierarchy
     - Setup, hold (flow's report after the ECO)
   * - 15.096 (attempt 5)
     - 67,419
     - 502 ps
     - 73 ps
     - +30.4 ps, +27.1 ps
   * - 14.556 (attempt 6)
     - 67,175
     - not run
     - not run
     - +33.0 ps, +12.7 ps
   * - 14.016 (attempt 7)
     - 66,931
     - not run
     - not run
     - +31.0 ps, +12.1 ps
   * - 14.016 (attempt 8)
     - 66,931
     - 511 ps
     - 89 ps
     - +30.5 ps, +11.9 ps

The earliest sinks of the skew are the SRAMs' clock pins, which the SRAM
trunk's lead puts about 40 ps ahead of the lanes' target at SS (balance
report: SRAM trunk mean 400.3 ps against the target's 440.1 ps), and the
latest are the estimator's output registers at 502 ps. 14.016 um breaks the
80 ps that this release keeps to, so the strip stays at 15.096 um. Attempts
6 and 7 were not taken to the flat clock figures; their balance reports put
the trunks within a few ps of those of attempt 5. On attempt 5 the dev sign-off of
the top (``signoff run`` on a copy of the configuration pointing at the
attempt's layout and the lane of release 1.1) passed every check that judges
the layout, DRC (798 s) and LVS among them, and its goals check reported
that the outline no longer fails; it failed only ``levels`` (the lane's GDS
had no sign-off run of its own in that configuration), ``record`` (figures
changed) and the pending outline row.

Shift offsets
-------------

On attempt 5 ``make check-clocks-top`` failed one item: lane 4's shift
offset read 70 ps at SS, the edge of its 45 ps within 25 ps budget. The lane
trunk reached all eight ``core_clk`` pins within 7 ps (285 to 292 ps at SS in
shift), but the scan trunk reached lanes 4 to 7 about 11 ps before lanes 0
to 3 (215 to 218 ps against 227 to 229 ps):

.. code-block:: text

   shift: u_lane3 core_clk pin 290 ps, scan_clk pin 227 ps, offset 62 ps
   shift: u_lane4 core_clk pin 288 ps, scan_clk pin 217 ps, offset 70 ps
   FAIL slow: u_lane4 shift offset 70 ps (budget 45 ps within 25 ps)

The balance stage now measures each lane's offset in the scan-shift scenes
at both corners and puts delay cells ahead of a lane's ``scan_clk`` pin where
that leaves the lane clearly further inside its budget at both corners. The
stage reads the offsets 4.7 to 6.3 ps below the flat check, which takes each
pin at the first cell inside the lane, so it judges them 5 ps later than it
reads them. On attempt 5's routed top it put one cell ahead of lanes 4 to 7:

.. code-block:: text

   balance round 1: lane 4 shift offset 63.9 ps (slow) 42.3 ps (fast), +1 cells ahead of its scan_clk pin
   balance round 2: lane 4 shift offset 32.4 ps (slow) 21.0 ps (fast), +0 cells ahead of its scan_clk pin

That layout, built again from its floorplan with the committed scripts, is
the release layout of run record r17, bit for bit.

.. figure:: img/r16_sram7_gap.png

   The release layout at SRAM 7 (390 to 412 um along the die, 45 to 95 um
   up), with the grid and the fill left out: SRAM 7's read data for the first
   wrap register leave its pin edge northwards on M5, and the lanes' neighbor
   samples cross the channel over the SRAM on M6.

Not run on these attempts: the shift offsets and flat timing on attempts 6 to
8, the drop on any attempt but 5, and the sign-off on any attempt but 5.

.. figure:: img/r16_c15f_final.png

   Attempt 5, final layout, with the grid, the supply pins, the signal wires
   and the fill left out.

.. figure:: img/r16_d145_final.png

   Attempt 6 (14.556 um strip), final layout, drawn the same way.

.. figure:: img/r16_e140_final.png

   Attempts 7 and 8 (14.016 um strip), final layout, drawn the same way; the
   two drew alike, since they differ only in the short M5 straps of the east
   margin, which the picture leaves out.

The databases of attempts 2 and 4 were deleted before their pictures were
drawn; attempt 4 differs from attempt 5 only in those east margin straps.
