Oleron-PJC floorplan
====================

The lane partition ``pjc_lane`` is a hardened block of 46.656 um by about
130 um. It is placed eight times in one row along the south edge of
``pjc_top``, lane 0 at the west, all in orientation R0, each with its SRAM in
the 12 um channel on its west side. ADC words enter on the south edge,
corrected words leave on the north edge, and the SRAM and the neighbor samples
use the west and east edges. The lane routes signals on M2 to M6 and offers
its supplies on M6.

This page derives the lane's size, pins, power grid, scan chains, clock
trees and port budgets, and tells how the lane is routed. The lane flow recomputes the height from every synthesis, so the
figures below are those of the current netlist. You find the lane's scripts
in ``flow/lane`` and their settings in ``flow/lane/settings.tcl``.

Lane size
---------

The width is fixed by the strip: eight lanes and their channels must fit the
470 um of the die, and 8 x (46.656 + 12) = 469.2 um. 46.656 um is a whole
number of placement sites (0.054 um) and of M5 tracks (0.048 um). The height
follows from the cell area of the synthesized netlist with its flops counted
as the scan flops that replace them, at 58% starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (13 taps)
     - 18,343, of which 5,093 registers
   * - cell area after synthesis
     - 2,906 um2
   * - cell area with scan flops
     - 3,276 um2
   * - core width (die less 0.864 um a side)
     - 44.928 um
   * - core height at 58% (3,276 / 0.58 / 44.928)
     - 125.7 um
   * - die height (core plus 1.08 um a side, rounded up to 2.16 um)
     - 129.6 um
   * - starting utilization of the core
     - 57.2%

The die height is rounded to 2.16 um, a whole number of rows (0.27 um) and of
M4 tracks (0.048 um), so that the lane's pins stay on the tracks of the top.

Rows and taps
-------------

The core holds 472 rows of 832 sites. Taps stand every 25 um in each row,
staggered between rows, with a tap cell at both ends of every row. Every cell
is then within about 13 um of a tap along each of its wells, where the kit
allows 30 um.

Pins
----

Pins are placed by script, each on a track of its layer, and none under a
power strap. You find their exact places in the lane's LEF view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order from west to east or from south to north
   * - north
     - M5
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``scan_clk``,
       ``core_rst_n``, ``cfg_enable``, ``cfg_clear``, ``cfg_correct``,
       ``cfg_deskew_load``, ``cfg_deskew``, ``est``, ``ps_i``, ``ps_q``,
       ``mark_seen``, ``eb_status``, ``core_clk`` at the centre, ``eq_valid``,
       ``eq_data``
   * - south
     - M5
     - ``adc_data[31:0]``, ``adc_mark``, ``rx_clk`` at the centre,
       ``adc_data[63:32]``
   * - west
     - M4
     - ``dm_rdata``, ``dm_wdata``, ``dm_valid``, level with the SRAM's pins
   * - west
     - M6
     - ``nb_west_out`` and ``nb_west_in``, interleaved
   * - east
     - M6
     - ``nb_east_in`` and ``nb_east_out``, interleaved

The pins of the north and south edges are spread evenly over the edge, 1 um
clear of each corner, so that each ADC pin lies under the capture flop that
the placer pulls to it.

SRAM pins
~~~~~~~~~

The SRAM (``fakeregfile_128x64``, 8.36 by 33.6 um) has its pins on one long
edge on M4, ``rdata_out[i]`` at 0.060 + 0.144 i um from its bottom edge and
``wdata_in[i]`` at 9.612 + 0.144 i um. The top must place SRAM k mirrored
(MY) in lane k's channel, pins facing the lane, with its bottom edge at
48.000 um above the lane's origin. That centres it on the lane, rounded to the
M4 pitch. Each ``dm_rdata[i]`` and ``dm_wdata[i]`` pin of the lane then lies
level with its SRAM pin, and every connection is one straight M4 wire across
the gap of about 3.6 um. ``dm_valid`` comes from the top's delay-matching
control and sits on M4 just above the SRAM.

Neighbor pins
~~~~~~~~~~~~~

Neighbor samples cross the channels on M6, over the SRAMs, which block only
M1 to M4. The west and east edges have the same 96 M6 slots, four tracks
apart and centred on the lane's height. Slot 2j carries bit j westward
(``nb_west_out[j]`` on the west edge, ``nb_east_in[j]`` on the east edge) and
slot 2j+1 carries it eastward (``nb_east_out[j]`` on the east edge,
``nb_west_in[j]`` on the west edge). Because all lanes stand at the same
height, the pins of each neighbor connection face each other across the 12 um
channel. The M6 straps of the SRAM grid cover 43 of the 96 slots, so in the
r06 layout 290 of the 672 connections are straight M6 wires and the rest jog
through M5 or M7 (60 of them also M4). Their hold slack is at least 71 ps at
the fast corner and their setup slack at least 632 ps at the slow corner. The
slots
serve 48 bits a side, the width at 13 taps, so a smaller ``TAPS`` leaves the
upper slot pairs empty and moves no pin.

At 13 taps the sixth derivative coefficient rounds to 0, so the lane reads
neither the outermost west sample (``nb_west_in[7:0]``) nor the outermost east
sample (``nb_east_in[47:40]``). The pins stay, because the interface fixes the
width, and they drive nothing inside the lane.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Spacing
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     -
     - 0.54 um (two rows)
   * - M5
     - vertical straps, VDD and VSS
     - 0.120 um
     - 0.072 um
     - 5.4 um
   * - M6
     - horizontal straps, VDD and VSS
     - 0.288 um
     - 0.096 um
     - 10.8 um

The M5 straps keep every point of a rail within 2.7 um of a via stack, so the
thin rails carry current over short distances only. The M6 straps are the
lane's supply pins: the top lands its M7 straps on them over the whole lane,
which feeds the lane everywhere from above and leaves the lane's own share of
the static drop (1%) to the short paths from M6 down to the cells. The M6
straps take about 6% of the M6 tracks.

Scan chains
-----------

Flops are replaced by their scan twins after the floorplan (``DFFHQNx1`` to
``x3`` by ``SDFHx1`` to ``x3``, which have the same QN and clock edge). The
first stages of the five synchronizers (both pointers, the overflow flag,
and the started, enable and clear flags) keep plain flops, and the four flops
of the two reset synchronizers have no scan twin, so none of them is in a
chain. The
chains are stitched after global placement. Each tree is cut into two
vertical strips of equal flop counts, and each chain runs down the west half
of its strip and back up its east half, so that it starts and ends near the
test pins on the north edge. The ASAP7 scan flop has only an inverting
output, so every stage of a chain inverts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
   * - 0, 1
     - ``core_clk``
     - 1,452 and 1,451
   * - 2, 3
     - ``rx_clk``
     - 1,085 each

Clock trees
-----------

The lane has two trees. The core tree starts at the ``core_clk`` pin, which
feeds the root clock gate and the eight ungated control flops. The gate is
placed at the centre of the flops that it drives. The receive tree starts at
the scan mux behind the ``rx_clk`` pin. The mux, the receive gate and the
eight ungated receive flops stand in the first rows above that pin on the
south edge, next to the capture flops, so ``rx_clk`` does not climb to the
middle of the lane and back.

The builder balances each tree over its gated and ungated flops, with
clusters of at most 24 flops within 20 um and clock wires priced as M5. It
puts buffers between the ``rx_clk`` pin and the mux, which is a micron away,
and the flow takes them out again. Each clock pin that meets logic then gets one strong buffer at the pin,
``BUFx12_ASAP7_75t_R`` for ``rx_clk`` and ``BUFx12_ASAP7_75t_SL`` for
``scan_clk``. The ``scan_clk`` buffer drives the whole 145 um from the north
edge down to the mux, so its faster flavor brings the receive tree about
15 ps forward in shift at SS. Its wire is marked as a clock net, because
functional mode holds ``scan_clk`` low and the estimates before routing
would otherwise price it as a signal wire at about twice its routed delay.
``scan_en`` reaches its 5,086 scan flops through the buffer tree that repair
builds after placement.

The final layout gives these latencies from the lane pin, midway between the
early and late arrival with the 5% derates, as the port budgets count them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Flops
     - Latency (ps)
     - Spread (ps)
     - Target
   * - ``core_clk``
     - slow
     - 2,912
     - 179 to 191
     - 11.7
     - 240 ps, 80 ps spread
   * - ``core_clk``
     - fast
     - 2,912
     - 95 to 104
     - 9.3
     -
   * - ``rx_clk``
     - slow
     - 2,181
     - 204 to 218
     - 14.4
     - 250 ps
   * - ``rx_clk`` capture flops
     - slow
     - 65
     - 206 to 213
     - 6.5
     - 80 ps spread
   * - ``rx_clk``
     - fast
     - 2,181
     - 114 to 120
     - 6.1
     -

You find these figures for every run in ``reports/6_final.tree.txt`` of the
lane's build folder.

Timing repair and routing
-------------------------

Before the first repair, every data port gets a ``BUFx4_ASAP7_75t_R`` at its
pin unless a buffer or inverter already meets it there, so that the top's
wire sees one known cell. ``scan_en`` and ``scan_mode`` are held constant in
both modes and keep the buffer trees that repair builds.

From the clock tree on, every stage times the lane in both modes at the slow
and the fast corner, with the port budgets counted from each mode's mean clock
arrival. Setup is repaired with 20 ps in hand behind the tree and 10 ps at
global route. Hold is padded 10 ps past zero at both corners and in both
modes, because hold inside the lane reads 4 to 6 ps worse in flat timing at
the top.

In scan shift the two trees start at different pins. The core tree starts
at ``core_clk``, which the top's clock mux feeds with ``scan_clk``, and the
receive tree at ``scan_clk`` on the north edge, from where the clock crosses
the lane to the mux on the south edge. The receive tree therefore reaches
its flops about 40 ps after the core tree, and the top makes up for that
with the shift budget below. Paths between the trees then see only the
budget's tolerance. The hold checks that the Liberty keeps on the D pin of
every scan flop are dropped in shift on the flops behind the functional data
ports, because a scan flop stores SI and never D while ``scan_en`` is 1.
``scripts/scan_enable.py`` proves on the final netlist that every scan flop
behaves so and that its SE follows ``scan_en`` without inversion
(``make check-scan-enable-lane``). The hold
cells that shift alone needs are then those on the first stages of the
pointer and flag synchronizers, whose inputs come from the other tree.

.. list-table:: Hold cells of the clock-tree repair, from the same tree (run record r10)
   :header-rows: 1

   * - Repair
     - Before the budget
     - With the budget
   * - functional mode alone
     - 519
     - 519
   * - both modes
     - 1,131
     - 556
   * - needed by scan shift alone
     - 612
     - 37
   * - in the final lane
     - 1,428 of 21,508 cells
     - 847 of 20,916 cells

Before the budget, the 612 cells that shift alone needed stood on the ADC
inputs (307), the SRAM read data (125), the neighbor inputs (82), the
synchronizers' first stages from the core tree (53) and the heads of chains
2 and 3 (13), and 32 were the repair's other choices on chain links inside
one tree. With the budget, 35 of the 37 stand on the first stages of the
read pointer, write pointer, overflow and started synchronizers.

Signals route on M2 to M6 and clocks on M4 to M6. Global routing stops on any
overflow, and detailed routing on any violation that the router leaves. A
timing ECO stage then extracts the routed wires and repairs only where they
miss, routing the changed nets again. Fill cells of all three threshold
flavors close every row.

Views for the top
-----------------

The top reads an abstract LEF and one Liberty file for each corner (slow,
typical, fast), all written from the final layout and its extracted wires.
Each Liberty file is written in a session that loads its corner alone, from
the functional constraints without the port drivers, because the top times
the lane with its own drivers. The LEF keeps the pins on M4, M5 and M6 where
they are, and blocks M1 to M6 over the whole lane, so the top routes over the
lane on M7 only.

Lane port budgets
-----------------

Budgets are counted from the mean clock arrival at the lane's registers, as
the sign-off timing counts them, except the ADC budget, which is stated
against ``rx_clk`` at the lane pin. Every core-domain port is registered on
both sides, so each budget is the top's share of one period (888.9 ps), and
the lane keeps the rest less the 27 ps setup uncertainty. The derivations
assume the following at the slow corner with 5% derates: 60 ps
clock-to-output of a top register, about 0.5 ps/um of buffered wire, 240 ps
clock-to-output and 50 ps setup and hold at the SRAM, counted 10% worse
because its Liberty has a typical view only, and 50 ps between the top's clock
at a register or SRAM and the lane's mean, half the skew that the hierarchy
allows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``adc_data``, ``adc_mark``
     - in
     - 420
     - 150
     - the requirement, against ``rx_clk`` at the lane pin
   * - ``est``, ``cfg_*``, ``dm_valid``
     - in
     - 300
     - 0
     - 60 clock-to-output, up to 250 um of strip wire (130), 50 clock offset
       and 60 margin; the top launches no earlier than the lane's mean clock
   * - ``dm_rdata``
     - in
     - 340
     - 150
     - 264 SRAM clock-to-output, 50 clock offset and 25 for the wire across
       the gap; the minimum is 218 ps less 10% less the offset
   * - ``nb_west_in``, ``nb_east_in``
     - in
     - 600
     - 20
     - lane 7's east samples: 264 from SRAM 0, about 540 um of wire (270) and
       50 clock offset; a neighbor lane arrives sooner, by the output budget
       below plus 10 ps of channel
   * - ``ps_i``, ``ps_q``, ``mark_seen``, ``eb_status``
     - out
     - 250
     - 0
     - up to 250 um of strip wire (130), 30 setup and 50 clock offset, 40
       margin
   * - ``eq_data``, ``eq_valid``
     - out
     - 490
     - 0
     - the top's 400 ps output delay, 40 for the strip and the port buffer,
       50 clock offset
   * - ``dm_wdata``
     - out
     - 120
     - -60
     - 55 SRAM setup, 15 wire, 50 clock offset; the word must stay 60 ps past
       the lane's mean clock for the SRAM's hold of 55 ps
   * - ``nb_west_out``, ``nb_east_out``
     - out
     - 300
     - -20
     - the neighbor's 600 ps input budget less 10 ps of channel, from the
       period; the word stays 20 ps past the clock for the neighbor's hold
   * - ``scan_in``, ``scan_out``
     - in, out
     - 266.7
     - 0
     - 30% of the period of the chain's tree
   * - every data port in ``scan_shift``
     - in, out
     - 3000
     - 0
     - 30% of the 10 ns scan period

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF, as the top's limits state. The timing views for the top are written
without the drivers, because the top times the lane with its own.

The bounds on the lane's crossings stand in its functional constraints, each
with its reason: 700 ps from launch to the first synchronizer flop for both
Gray pointer buses and for the overflow, started, enable and clear flags,
700 ps from the buffer's rx_clk flops to the core read register, and 700 ps
from ``core_rst_n`` to both reset synchronizers. None of them has a hold
check.

Shift budget
~~~~~~~~~~~~

In scan shift both clock pins carry ``scan_clk``. The top must bring it to
each lane's ``core_clk`` pin 45 ps after it brings it to that lane's
``scan_clk`` pin, within 25 ps at every corner. The lead is that of the
top's clock mux and its buffer, which stand ahead of the ``core_clk`` pin and
not of the ``scan_clk`` pin, and the tolerance covers the corners' scaling and
the routes of the two trunks. The shift constraints
give each pin a clock of its own, ``scan_clk`` on the ``core_clk`` pin with a
source latency of 45 ps and ``scan_rx_clk`` on the ``scan_clk`` pin. The
tolerance is an uncertainty between the two clocks, 33 ps for hold and 52 ps
for setup. Every port budget
of shift counts from the mean arrival of the tree that the port meets, the
ADC inputs and chains 2 and 3 from ``scan_rx_clk``, the rest from
``scan_clk``.

Inside the lane the receive tree trails the core tree by the difference
between their mean arrivals in the final lane, which the sign-off measures as
40 ps at SS, 38 ps at TT and 37 ps at FF (run record r10).

.. list-table:: Clock arrival at the flops in shift, from each pin, midway between early and late (ps)
   :header-rows: 1

   * - Tree
     - From
     - SS before
     - SS after
     - FF before
     - FF after
   * - core
     - ``core_clk``
     - 188
     - 184
     - 102
     - 100
   * - receive
     - ``scan_clk``
     - 246
     - 228
     - 148
     - 140
   * - difference
     -
     - 58
     - 44
     - 47
     - 41

These figures come from the flow's timer on the final lane with the
constraints' drivers and 5% derates. The sign-off's own timer gives a few
ps less for the receive tree, hence its 40 ps.

Top level
---------

The top is a row of eight hardened lanes along the south edge with a strip of
logic above them. Lane 0 is at the west and every lane is placed in
orientation R0. Each lane has a channel on its west side that holds its SRAM,
and a narrow margin under the row carries the ``rx_clk`` routes. The
floorplan script measures the lane and the SRAM from their LEF views and
derives every size below from them, so the figures follow the lane when its
size changes. The figures here are those of the 13-tap lane of 46.656 x 129.600 um.

Sizes
~~~~~

Lane origins are snapped to 0.576 um in x and 0.192 um in y. These are the
common steps of the vertical track pitches (M3, M5, M7) and of the horizontal
ones (M4, M6), so the lanes' pins stay on the top's tracks. The lane's pins
are on M4, M5 and M6 only, so a step of 0.192 um in x would also keep them on
their tracks, but the channels below need no finer step.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - How it is set
   * - core margin
     - 1.080 um
     - four rows on every side (below)
   * - south margin
     - 8 rows, lane row at y = 3.264 um
     - room for the ``rx_clk`` buffers and the ADC port buffers
   * - channel 0
     - 9.864 um from the core's west edge
     - SRAM 0, its clearance to the core's edge and a wider pin gap (below)
   * - channels 1 to 6
     - 9.216 um, lane pitch 55.872 um
     - SRAM, clearance and pin gap (below)
   * - channel 7
     - 9.792 um
     - as channels 1 to 6, with a wider pin gap (below)
   * - east margin
     - 1.998 um
     - lane 7's 48 east inputs on M5 and M7 (below)
   * - north strip
     - 15.096 um
     - see below
   * - die
     - 452.358 x 149.040 um = 67,419 um2
     - within the specification's outline of 67,500 um2

A channel between two lanes holds the SRAM (8.36 um), a clearance to the lane
on its west and the pin gap to its own lane. The SRAM's 128 data pins face the
lane's ``dm_rdata`` and ``dm_wdata`` pins and cross the gap straight on M4.
Its other pins carry 17 distinct nets once the 64 mask pins share one tie
net: 7 write and 7 read address bits, one enable net for both ports, one
clock net for both ports and the tie. These leave their pins on M4 and turn
onto the gap's vertical tracks, since the SRAM obstructs M1 to M4 and only
one vertical track passes over its pin column. In the table below, as in the
plan, a track on M3 keeps the kit's minimum spacing (0.018 um) to both
obstructions and one on M5 only to the lane's; the count on the built grid
further down uses the spacing to wide metal.
The tie cell stands in the channel's first row above the SRAM, because the
gap has no rows.

The clearance is one step of the blocks' 0.192 um origin step. Nothing of the
two blocks meets across it. The SRAM has no layout of its own in the merged
GDS, only its LEF pins, whose M4 supply pins stop 0.048 um inside its edge.
Measured in the GDS at SRAM 1's edge, the nearest metal of the two blocks is
0.301 um apart on M4 and 0.504 um on M5 (run record r18), and the top's DRC
passed in every drawn window that held an SRAM's edge. The floorplan script then
takes the smallest channel on the 0.576 um step whose gap holds a track for
every net.

.. list-table:: Pin gap by channel (clearance 0.192 um)
   :header-rows: 1

   * - Channel (um)
     - Pin gap (um)
     - M3 + M5 tracks
     - Nets
   * - 9.216
     - 0.664
     - 17 + 14 = 31
     - 17
   * - 9.216, clearance 0.576 um
     - 0.280
     - 7 + 6 = 13
     - 17
   * - 9.792, clearance 0.576 um
     - 0.856
     - 23 + 18 = 41
     - 17

SRAM 0's and SRAM 7's read data also feed the wrap buses (lane 7's east
inputs and the first wrap register), so 48 of each SRAM's data nets also run
along its pin gap, out of it to the north or south, 65 nets in all. Channels 0 and 7 therefore take one
more x step, which widens those two gaps to 1.240 um, and those nets may also
turn on M5 over the SRAM's pin edge. The SRAM's origin stays on the 0.192 um
step, so that an M5 track crosses its pin column; an SRAM 0 placed at
1.272 um, off that step, left 620 violations at its pins in the router (run
record r16).

With the grid in place, the script counts the free tracks again at several
heights of each gap, with the kit's 0.072 um spacing to wide metal from the
supply shapes and the obstructions, and stops if any stretch has fewer free
tracks than nets. It reads 25 tracks for 17 nets in channels 1 to 6, and 92
for 65 nets in the gaps of SRAM 0 and SRAM 7 with 2.5 um of M5 over the pin
edge. Once the clock trees and repairs stand, the gap carries 18 such nets,
since the repair splits the enable net.

Channel 0 also carries both wrap buses, 96 nets: lane 0's west inputs from
the wrap registers in the strip, and SRAM 0's read data, which lane 7 takes
as its east inputs. They turn in channel 0 on M5 or M7, past SRAM 0's M7
straps, and the script counts 236 free M5 and M7 tracks there at the
narrowest height (86 on M7 alone).

The east margin carries lane 7's 48 connected east inputs (its east outputs
are open) to its east pins. These nets start at SRAM 0, at the die's other
end, and the repair's repeaters on most of them stand in the south margin,
which is nearer to the lanes' mid-height than the strip is, so most of them
climb the east margin from its foot (40 of 48 in the first layout of this
floorplan). With M5 allowed beside M7 for that vertical stretch, the two
layers hold 36.5 tracks per um, so the 48 nets need 1.32 um, and room for one
M7 strap with its spacing and the spacing to the lane add 0.68 um. The grid
puts an M7 strap and a full-height M5 pair there, and the short M5 straps
that the grid generator adds at the core's edge below the lane row are
dropped. The script then counts 52 free tracks beside lane 7. Kept to M7
alone, the same nets would need about 3.8 um. The margin's foot, inside the
south margin, where M6 and M7 are blocked, is not counted.

The lanes' write data reach the SRAMs as single M4 wires across the gap,
kept from the repairs. A hold buffer on one of them needs a row, which the
gap does not have, so its net would run out of the gap and back on tracks
that the gap lacks. Without a change the SRAMs' clock pins stand at the
lanes' target, and every one of those paths came within the routed ECO's
35 ps hold margin: the lane launches ``dm_wdata`` about 215 ps after its
``core_clk`` pin at FF, and the SRAM needs 50 ps of hold. The SRAM trunk
therefore runs 45 ps (SS) and 30 ps (FF) ahead of the target (see "Clock
trees"). The address and enable paths into the SRAMs, which lose that lead,
kept more than 100 ps of setup at SS without it.

The core margins are 1.08 um, four rows, on every side. The west edge takes
the clock, reset, AXI4-Lite, ``rx_clk`` and top chain ports on M4 and M6, the
south edge the ADC ports and the north edge the equalizer and lane chain
ports on M5. Each port's pin and its wire to the port buffer in the first row
stand in the margin, and the pin placer keeps the same distance from each
corner. The east edge has no port; its margin holds the ends of the M5 and M7
straps, so the east margin's nets turn inside the core.

The floorplan script prints the candidates that the outline recovery
considered, by these rules, with the largest strip that builds in whole rows
within the outline:

.. list-table::
   :header-rows: 1

   * - Channel 0 (um)
     - Channels 1 to 7 (um)
     - East margin (um)
     - Die width (um)
     - Largest built strip (um)
     - Area (um2)
   * - 11.520
     - 11.520
     - 6.0
     - 473.688
     - 8.346
     - 67,401 (release 1.1 had 15.096 um, 70,598 um2)
   * - 10.368
     - 9.792
     - 3.8
     - 458.244
     - 13.206
     - 67,431
   * - 9.792
     - 9.792
     - 2.0
     - 455.868
     - 14.016
     - 67,450
   * - 10.368
     - 9.216
     - 3.8
     - 454.194
     - 14.556
     - 67,448
   * - 10.368
     - 9.216
     - 2.0
     - 452.412
     - 15.096
     - 67,428

The last row is the plan's for the built floorplan. Channels 0 and 7 differ
from it by an x step each, less and more, and the east margin is derived as
1.998 um rather than 2.0 um, so the die is 452.358 um wide and 67,419 um2 with
the 15.096 um strip, 81 um2 within the outline.

The strip holds all of the top's logic. At 13 taps the top has 12,879
cells, which take 1,961 um2 once their flops are scan flops. At the planned
52% they would need a strip of only 8.9 um, because the lane row fixes the
die's width. The strip is therefore sized for routing instead. Every net
between the lanes, the estimator and the control crosses the strip
horizontally, and the lanes block M1 to M6 below it, so the strip and the
south margin are the only places where a net can run along the die below M8.
Releases 1.0 and 1.1 kept 20.2 um and 15.096 um (run records r07, r11 and
r14). At the outline's width, strips of 15.096, 14.556 and 14.016 um all
passed global routing without overflow and routed in detail (run record
r16). On the extracted wires, after the balance stage, 15.096 um gave
core_clk insertion of 502 ps and skew across the hierarchy of 73 ps at SS,
and 14.016 um 511 ps and 89 ps, over the 80 ps that this release keeps to
(the specification allows 100 ps). The script therefore takes the larger of
the 52% height and 15 um, which builds as 15.096 um and gives a die of
67,419 um2 within the outline of 67,500 um2.

Placing the top's logic in the channels instead, so that the strip would only
carry wires, was tried at the outline and above it (run record r07). No
placement at the outline's strip of 8.35 um passed the routability check, and
the smallest such strip that routed with the wrap paths in it (12.1 um)
missed timing on the SRAMs' clock and did not close in detailed routing.

The starting utilization counts the top's cells over its logic rows, which
are the strip's rows: the channels and the east margin are under placement
blockages. The top's cells fill 27.2% of them (run record r17), against the
specification's 52%, which stands in ``signoff/pending``. Counting the lanes
and SRAMs, the core is 80% full.

SRAMs
~~~~~

SRAM k (``fakeregfile_128x64``, 8.36 x 33.6 um) stands in channel k, west of
lane k. Its pins are on the west edge of the cell, so it is mirrored (MY) to
face the lane. It starts 0.192 um east of the channel's west edge, which
leaves a pin gap of 0.664 um (1.240 um for SRAMs 0 and 7) between the SRAM and
the lane. Its
height is set so that ``rdata_out[0]`` is level with the lane's
``dm_rdata[0]``. The lane places its SRAM pins on M4 at the SRAM's pin pitch,
so the two rows of pins face each other track for track. With the present
lane this puts the SRAM's bottom edge 45.840 um above the lane's, in the
middle of the channel.

The gaps have no rows, because the blocks' halos of 0.54 um cover them. Rails
there would bring grid vias from M2 to M5 across the M4 tracks that join the
SRAM to its lane. The 64 mask pins of each SRAM share one TIEHIx1, which stands
in the channel's first row above the SRAM and is kept from the repairs, which
would give every pin a tie cell of its own (512 in release 1.1). Neighbor
samples cross the channels on M6, over the SRAMs, which block only M1 to M4.

Placement
~~~~~~~~~

Soft blockages cover the channels and the east margin, so the global placer
keeps the logic in the strip. Repairs can still put buffers there, next to
the SRAM pins and the lanes' edge pins. Inside the strip, the register file's
registers are kept in the 20 um above lane 0's west end, next to the
AXI4-Lite pins and clear of lane 0's equalizer ports, which cross the strip on
M5 from 34 um on.
The registers of the deskew controller, the enable sequencer and the
delay-matching control are kept in 30 um at the centre, because each of them
drives all eight lanes or SRAMs. The estimator places itself round them.

The two wrap paths run across the die in one cycle. Lane 7's east samples
come from SRAM 0, and lane 0's west samples come from SRAM 7 through two
registers. The first register is kept in 20 um west of the centre, and the
second over channel 0, where its outputs turn south to lane 0's west pins.
Kept east of the register file, at 31 to 51 um as in release 1.1, the second
register's outputs ran back west along the strip beside its inputs, across
lane 0's equalizer ports, and a 13 um strip overflowed there (run record
r14). The wrap nets run along the strip on M6 and are kept to M5 to M7 (the
registers' own nets to M6 and M7), whose lower resistance needs fewer
repeaters. M5 serves their vertical stretches in channel 0, over the pin
edges of SRAMs 0 and 7 and in the east margin.

Spare cells
~~~~~~~~~~~

Each level carries spare groups for metal-only changes. A group holds a
NAND2x1, a NOR2x1, an INVx1, a BUFx2, an AO22x1 (which serves as a
multiplexer) and a DFFHQNx1, with all inputs tied low by its own TIELOx1 and
all outputs open. The gates are marked dont_touch. The flop is not, because
the tree builder stops on a dont_touch flop, and its clock is tied, so the
builder leaves it alone. The groups are created after global placement
(``flow/common/spares.tcl``) and legalized with the rest.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Places
   * - lane
     - 26
     - 182 (1.0% of 18,343)
     - 18.8 um2
     - a grid of 2 x 13 over the core
   * - top
     - 17
     - 119 (0.9% of 12,879)
     - 12.3 um2
     - 9 evenly along the strip, one in the lower part of each channel

The starting utilization counts the spares.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Position
   * - ``adc_data<k>``, ``adc_mark<k>``
     - south
     - M5
     - at the x of the lane k pin on the same net
   * - ``eq_data<k>``, ``eq_valid<k>``
     - north
     - M5
     - at the x of the lane k pin on the same net
   * - ``rx_clk0`` to ``rx_clk7``
     - west
     - M4, M6
     - in order, in the south margin
   * - clocks, resets, ``scan_mode``, ``scan_en``, AXI4-Lite
     - west
     - M4, M6
     - level with the strip, near the register file and the clock muxes
   * - ``scan_in[4k+j]``, ``scan_out[4k+j]`` (lanes' chains)
     - north
     - M5
     - at the x of lane k's pin on the same net, at its west corner
   * - ``scan_in``, ``scan_out`` 32 to 34 (top's chains)
     - west
     - M4, M6
     - between SRAM 0 and the strip

The floorplan script checks every port's edge against this table and stops
if one is on another edge.

Taps
~~~~

The tap inserter runs with a distance of 25 um and a halo of 0.54 um round
the blocks. The rows in the channels are pieces of about 10 um. A script
then walks every row piece and adds a tap wherever a stretch lies more than
25 um from one, so that no piece relies on the tap inserter's handling of
short rows. With the present tap inserter it adds none.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - row
     - cell rails
   * - M5
     - 0.120
     - 5.4
     - straps of the strip, channels and margins
   * - M5 (channels)
     - 0.120
     - 5.4
     - a second set halfway between those, in the channels and margins below
       the strip, clear of the pin gaps beside the SRAMs
   * - M5 (SRAM grid)
     - 0.120
     - 1.6
     - over each SRAM, joined to its M4 rails
   * - M6 (SRAM grid)
     - 0.288
     - 2.304
     - over each SRAM
   * - M7 (SRAM grid)
     - 0.544
     - 2.8
     - over each SRAM, joined to the top's M8
   * - M6
     - 0.288
     - 10.8
     - in line with the lanes' own M6 straps
   * - M7
     - 0.544
     - 5.4
     - straps of the strip, channels and margins
   * - M7 (lanes)
     - 0.544
     - 1.8
     - over each lane, six pairs across every M6 pair of the lane
   * - M8
     - 2.0
     - 6.0
     - the widest strap the LEF allows, at the spacing that long straps need
   * - M9
     - 2.0
     - 12.5
     - four strap pairs to each 50 um bump pitch, and the supply pins of the top

The M6 straps take their offset, pitch and spacing from the lane's LEF, and
the M7 straps half that pitch. The lanes' edge pins keep clear of their own
strap bands, so the channel straps never meet a pin. Over the lanes, two more
M7 sets sit between the top's M7 straps, and in the channels a second M5 set
sits between its M5 straps. Both sets belong to the top's grid, and the grid
script cuts them back once the grid is built: the M7 sets to the lanes, 0.54 um
inside their west and east edges, and the M5 set to the channels and margins
below the strip, outside the pin gaps beside the SRAMs. It then drops the few
M6 pieces in the pin gaps that only the removed straps reached. The strip
therefore keeps the M5 and M7 tracks it had, and the dense M7 lies over the
lanes, where the top routes no signal. Straps in a grid of the lanes' own would
cut the top's M7 at each lane's halo, and the router's channel repair then puts
M8 straps into the south margin that are closer together than the 1 um that
long M8 wires need. The vias from M6 to M7 are spaced at 0.078 um and those from
M8 to M9 at 0.114 um, because the default V6 arrays break the deck's 45 nm
spacing. After the grid is built, the script checks that each supply is in one
piece and that every supply pin has a net.

The static drop is analyzed with the supply fed from one bump array of 50 um
pitch whose sites alternate between VDD and VSS, like a checkerboard. The
first site, a VDD bump, is at x = 13.33 um and y = 27 um, and the array holds
27 whole pads on the die, 14 VDD and 13 VSS. Each bump is a 16 um pad on M9,
so the analysis feeds every M9 strap of the site's rail under the pad at five
points 4 um apart. A VDD pad covers one VDD strap and a VSS pad two VSS straps.
``scripts/bump_map.py`` writes these points into ``[power] sources`` of
``signoff/pjc_top.toml``. The block does not choose where the chip's array
falls, so this map is a condition of integration. The sign-off reads 1.91% on
VDD, at SRAM 0, and 1.11% on VSS with it (run record r15), against the top's
share of 2.3%. With the array shifted by half a pitch in x and y, 18 whole
pads fall on the die, and the same analysis, run outside sign-off on a copy of
the configuration (``scripts/bump_map.py --shift 0.5``), reads 2.05% on VDD
and 1.75% on VSS on the release layout (run record r15), and read 2.10% and
1.76% on the grid's trial layout, which had the 20.2 um strip of release 1.0
(run record r13).

With that shifted array, the VDD bump nearest to SRAM 0 lies 32 um east of it,
over lane 0. Over a lane, M8 is the top's only horizontal layer, and it is
already at its widest strap and closest spacing. The SRAM's current therefore
runs west along the M8 straps, and the vertical M7 and M9 decide how many of
those straps share it. With M7 at 5.4 um over the lanes, SRAM 0 dropped 16.7 mV
(2.39%), most of it along that stretch of M8 and about 2 mV in the SRAM's own
grid. Denser M5, M6 and M7 straps in the SRAM grid, tried on the same layout,
took off at most 0.17 points and would take M6 and M7 tracks that the channel's
wires use.
With M7 at 1.8 um over the lanes, SRAM 0 drops 14.5 mV (2.07%). The shifted
array also leaves the top of each channel far from a VDD bump. There, a clock
buffer at the end of a row piece 4 um from the nearest M5 strap dropped
17.9 mV (2.56%), a third of it along the M2 rail of its row, before the second
M5 set was added. The clock buffer that stands there now drops 14.7 mV, which is
the 2.10% above.

The figure depends on where the array's VDD sites fall beside SRAM 0, at the
die's west edge, rather than on the size of the shift. On the trial layout the
analysis was also run with the array moved by other fractions of a pitch
(``--shift-x`` and ``--shift-y``).

.. list-table::
   :header-rows: 1

   * - Shift in x, y (pitches)
     - VDD
     - VSS
   * - 0, 0 (the stated map)
     - 1.92%
     - 1.11%
   * - 0.5, 0.5
     - 2.10%
     - 1.76%
   * - 0.5, 0
     - 1.95%
     - 1.53%
   * - 0, 0.5
     - 1.75%
     - 1.58%
   * - -0.5, 0
     - 1.89%
     - 1.47%
   * - 0, -0.5
     - 2.30%
     - 1.29%
   * - 0.25, 0.25
     - 1.83%
     - 1.28%
   * - 0.25, -0.25
     - 1.95%
     - 1.18%
   * - 0.5, -0.5
     - 2.40%
     - 1.55%
   * - -0.25, -0.25
     - 2.68%
     - 1.93%

Two of these offsets exceed the top's share on VDD, both at SRAM 0. Moved by
half a pitch in x and back by half a pitch in y, the array puts the other rail
on every site of the shifted map, and the nearest VDD bumps lie 32 um east of
SRAM 0 and 17 um above its top edge, or 82 um east. Moved back by a quarter
pitch in x and y, the array's west column of pads falls off the die, and the
nearest whole VDD pad lies 45 um east of SRAM 0. With a lane's 0.51%, the first
stays within the 3% of a rail (2.91%) and the second does not (3.19%).

The analysis draws the whole current of a lane, and of an SRAM, at a single
point of its supply pins. For an SRAM that is 8.7 mW, its Liberty power at the
workload plus the 2.5 mW that the specification assumes, so the grid over each
SRAM reaches down from M8 through its own M7, M6 and M5 straps. A static drop
only grows with current, so this figure bounds the specification's case of
2.5 mW from above, and nothing of the specification is unmet there. With only
M5 straps over the SRAMs, an SRAM's point dropped 35 mV from its own current.
With M7 and M8 at 10.8 um, the point of a lane dropped 14 mV, so both are at
half that pitch or less.

Routing
~~~~~~~

The top routes on M2 to M7. M6 and M7 are blocked for signal wires in the south
margin, from the die's edge up to the lanes: the margin is two um of rows that
the ADC wires cross on M5 and the rx_clk chains run along on M4, and when it was
open up to the lanes the global router sent the wrap nets along it on M6, which
left 25,000 router violations there. The wrap nets are kept to M6 and M7 and
so cross the die in the strip. The lanes' chains enter and leave on the north
edge straight above their lanes' scan pins, so their wires do not run along
the strip.

Clock trees
~~~~~~~~~~~

The top's clocks are distributed by trunks that the flow builds itself, so
that the delay of every path from a clock port to a lane pin or a local tree
follows from its cells, their spacing and their layers. The tree builder only
adds the local trees below the trunks' taps.

Each clock port has a strong buffer at its pin. The core_clk and axi_clk
muxes stand beside their pins on the west edge, and the core_clk mux, in its
SLVT flavor, drives one ``BUFx12f_ASAP7_75t_SL``. That buffer feeds the lane
and register trunks and the two root clock gates (``u_est_gate`` and
``u_ram_gate``, ``ICGx4_ASAP7_75t_L``), which stand beside the mux. Five
trunks start there:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Root
     - Drives at each of its eight taps
   * - lane
     - core_clk mux and its buffer
     - one lane's ``core_clk`` pin
   * - scan
     - scan_clk port buffer
     - one lane's ``scan_clk`` pin
   * - register
     - core_clk mux and its buffer, behind a delay chain
     - a local tree to the ungated registers nearest the tap
   * - estimator
     - ``u_est_gate``, behind a delay chain ahead of the gate
     - a local tree to the estimator's registers nearest the tap
   * - SRAM
     - ``u_ram_gate``, behind a delay chain ahead of the gate
     - the clock pins of the SRAM in the tap's channel

A register belongs to the tap nearest it along the strip, so the chained
sum's registers beside each lane and the wrap registers along the strip are
clocked from the tap above them, and no local tree spans more than one lane
pitch. Taps that no register is near are taken out with the trunk buffers that
led only to them (the estimator's taps above lanes 0 and 7).

Every trunk is a balanced binary tree along the strip with its taps above the
lanes' ``core_clk`` pins (the scan trunk's above the ``scan_clk`` pins). It
runs from its root to the middle of the row, splits there into halves,
quarters and eighths, and its last buffers drive the taps' nets from the
nodes beside them, so every tap is reached through five buffers and about 445
um of wire. The buffers are ``BUFx16f_ASAP7_75t_SL``, at most 120 um apart.
The trunks stand in rows of their own at the bottom of the strip, and their
nets are kept to M6 along the strip and M7 across it, with a rule of double
spacing that global routing reserves. The router draws them at the default
width, and the kit allows no M6 or M7 width between 0.032 and 0.16 um.

A trial chain routed alone took 0.36 to 0.46 ps/um at SS, but in the strip the
trunks' nets have nearly three times its capacitance from their neighbours,
and the first trunks took 0.6 to 0.8 ps/um once extracted (run record r10).
The delay chains of ``BUFx4_ASAP7_75t_SL`` 5 um apart are therefore set on
global routes whose wires are priced at 1.25 times the kit's layer
resistance and 1.5 times its capacitance, the values that the trunks'
extracted nets showed. Each tap of the register, estimator and SRAM trunks
first gets cells until its registers meet the latest tap's mean, and then
each trunk gets them at its root until its registers' mean equals the lanes'
``core_clk`` pins' mean plus the lane's latest internal insertion from its
Liberty view (``max_clock_tree_path`` of ``core_clk``, 185 ps at SS). A top
register that launches one of the lanes' inputs with a 0 ps minimum
(``est``, ``cfg_*``, ``dm_valid``) is then no earlier than the latest lane's
mean. The estimator's and SRAMs' cells stand ahead of their gates, so that a
gate's clock comes later and its enable, launched from the register trunk,
keeps most of the cycle.

The SRAM trunk alone aims 45 ps (SS) and 30 ps (FF) ahead of that target
(``trunk_lead`` in ``flow/top/trunks.tcl``). At the target, the lanes'
``dm_wdata`` words, launched about 215 ps after a lane's pin at FF, met the
SRAM's 50 ps hold with 10 to 40 ps to spare, inside the ECO's 35 ps margin, and
their hold buffers have no rows in the narrow pin gaps. The lead moves the
SRAMs' clock pins to the early side of the skew across the hierarchy.

Global routes still missed the routed wires: on the first release 1.1 layout
the register trunk's registers came out 67 ps after the target once
extracted, where global routing had put them 28 ps after (run record r14).
So the balance is done again on the routed top, in a stage of its own
between detailed routing and the timing ECO (``flow/top/balance.tcl``). It
extracts the routed wires, measures each trunk, each tap, the two chain
heads and the axi_clk tree at both corners, takes delay cells out of a chain
from its source end or adds them ahead of a root, tap or head, routes the
changed nets, extracts and measures again, in two rounds, counting the cells
at the slow corner. The cells are ``BUFx4_ASAP7_75t_SL``, one of which with
its wire took 25 ps at SS and 16 ps at FF as routed.

On the release 1.1 layout (run record r15) the late arrival at SS, with the
5% derate, at a flop of lane 0 divided as follows, flat with the lane's
netlist:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ps)
     - Arrival (ps)
   * - port and its buffer
     - 25.6
     - 25.6
   * - core_clk mux (SLVT)
     - 38.1
     - 63.7
   * - root buffer
     - 21.1
     - 84.9
   * - lane trunk, five stages
     - 209.7
     - 294.6 (lane 0's ``core_clk`` pin)
   * - lane's clock buffer, root gate and two levels
     - 200.2
     - 494.8
   * - wire to the flop
     - 1.2
     - 496.0

The early arrival at the same flop was 420.8 ps, so the derates part the two
by 75 ps. The top's groups are balanced to the lanes' pins' mean plus the
lane's latest insertion. On the narrower die of release 1.2 the trunks are
about 20 um shorter, and the furthest flop of the block, a top register,
stands at 501 ps at SS, 39 ps inside the working target of 540 ps, with the
lanes' pins and their own trees as ``make check-clocks-top`` prints them
(run record r17).

In scan shift the top's mux sends scan_clk into the lane trunk, so a lane's
``core_clk`` and ``scan_clk`` pins see the same edge through two trunks of
the same construction, and the lane trunk's extra mux and buffer make the
``core_clk`` pin the later one. That lead is the lanes' shift budget of 45 ps
within 25 ps (see "Shift budget"). ``make check-clocks-top`` prints both pins'
arrivals at every lane in scan shift and judges the offset.

Each rx_clk runs buffered along the south margin, one BUFx12f every 60 um
with double spacing, to its lane's rx_clk pin, and a chain of SLVT buffers
after the axi_clk mux brings the register file's axi_clk tree to its core
tree.
