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
and the flow takes them out again. Each clock pin that meets logic (``rx_clk``
and ``scan_clk`` at the mux) then gets one ``BUFx12_ASAP7_75t_R`` at the pin.
``scan_en`` reaches its 5,073 scan flops through the buffer tree that repair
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

Scan shift needs hold cells that the functional mode does not. In shift the
receive tree is fed from the ``scan_clk`` pin on the north edge, across the
whole lane to the mux, so it comes later than the core tree. Paths from the
core tree into the receive tree, the read pointer and the control flags into
their synchronizers among them, and the ADC inputs, whose minimum delay counts
from the mean of both trees, are padded for that. About 1,450 hold cells
stand in the final lane, 7% of its cells.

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
ones (M4, M6), so the lanes' pins stay on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - How it is set
   * - core margin
     - 1.080 um
     - four rows on every side
   * - south margin
     - 8 rows, lane row at y = 3.264 um
     - room for the ``rx_clk`` buffers and the ADC port buffers
   * - lane pitch
     - 58.176 um
     - largest multiple of 0.576 um that keeps the channel within 12 um
   * - channel
     - 11.520 um
     - lane pitch less the lane width
   * - east margin
     - 6.0 um
     - room for lane 7's east inputs to turn north
   * - north strip
     - 20.226 um
     - see below
   * - die
     - 473.688 x 154.170 um = 73,029 um2
     -

The strip holds all of the top's logic. At 13 taps the top has 12,879
cells, which take 1,961 um2 once their flops are scan flops. At the planned
52% they would need a strip of only 8.5 um, because the lane row fixes the
die's width. The strip is therefore sized for routing instead. Every net
between the lanes, the estimator and the control crosses the strip
horizontally, and the lanes block M1 to M6 below it, so the strip and the
south margin are the only places where a net can run along the die below M8.
With the tone sum chained lane by lane, the routability check after placement
failed with the strip at 13.2 and 14.6 um. At 15.4 and 16.2 um the layout
routed and met setup and hold, but at 15.4 um the routed clock tree of the
top's registers came out about 100 ps later than the tree builder's estimate,
so core_clk reached the top's latest flop 627 ps after the pin at SS, over
the 600 ps cap, with 110 ps of skew across the hierarchy. At 20.2 um the same
flow gives 588 ps and 48 ps (run record r07). The script therefore takes the
larger of the 52% height and 20 um, which gives a die of 73,029 um2, 8.2% over
the specification's outline of 67,500 um2. The outline stays in
``signoff/pending``.

Placing the top's logic in the channels instead, so that the strip would only
carry wires, was tried at the outline and above it (run record r07). No
placement at the outline's strip of 8.35 um passed the routability check, and
the smallest such strip that routed with the wrap paths in it (12.1 um)
missed timing on the SRAMs' clock and did not close in detailed routing.

The starting utilization counts the top's cells over its logic rows, which
are the strip's rows: the channels and the east margin are under placement
blockages. The top's cells fill 19.7% of them, against the specification's 52%,
which stands in ``signoff/pending``. Counting the lanes and SRAMs, the core
is 74% full.

SRAMs
~~~~~

SRAM k (``fakeregfile_128x64``, 8.36 x 33.6 um) stands in channel k, west of
lane k. Its pins are on the west edge of the cell, so it is mirrored (MY) to
face the lane. It starts one x step (0.576 um) east of the channel's west
edge, which leaves a pin gap of 2.584 um between the SRAM and the lane. Its
height is set so that ``rdata_out[0]`` is level with the lane's
``dm_rdata[0]``. The lane places its SRAM pins on M4 at the SRAM's pin pitch,
so the two rows of pins face each other track for track. With the present
lane this puts the SRAM's bottom edge 45.840 um above the lane's, in the
middle of the channel.

The rows in the pin gaps are removed. Rails there would bring grid vias from
M2 to M5 across the M4 tracks that join the SRAM to its lane. Neighbor samples
cross the channels on M6, over the SRAMs, which block only M1 to M4.

Placement
~~~~~~~~~

Soft blockages cover the channels and the east margin, so the global placer
keeps the logic in the strip. Repairs can still put buffers there, next to
the SRAM pins and the lanes' edge pins. Inside the strip, the register file's
registers are kept in the 30 um at the west end, next to the AXI4-Lite pins.
The registers of the deskew controller, the enable sequencer and the
delay-matching control are kept in 30 um at the centre, because each of them
drives all eight lanes or SRAMs. The estimator places itself round them.

The two wrap paths run across the die in one cycle. Lane 7's east samples
come from SRAM 0, and lane 0's west samples come from SRAM 7 through two
registers. Their nets are kept to M6 and M7, whose lower resistance needs
fewer repeaters.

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
   * - ``scan_in``, ``scan_out``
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
     - over the whole die, two pairs across every M6 pair of a lane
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
strap bands, so the channel straps never meet a pin. The vias from M6 to M7
are spaced at 0.078 um and those from M8 to M9 at 0.114 um, because the
default V6 arrays break the deck's 45 nm spacing. After the grid is built,
the script checks that each supply is in one piece and that every supply pin
has a net.

The static drop is analyzed with the supply fed from one bump array of 50 um
pitch whose sites alternate between VDD and VSS, like a checkerboard. The
first site, a VDD bump, is at x = 13.33 um and y = 27 um, and the array holds
30 whole pads on the die, 15 of each rail. Each bump is a 16 um pad on M9,
so the analysis feeds every M9 strap of the site's rail under the pad at five
points 4 um apart. A VDD pad covers one VDD strap and a VSS pad two VSS straps.
``scripts/bump_map.py`` writes these points into ``[power] sources`` of
``signoff/pjc_top.toml``. The block does not choose where the chip's array
falls, so this map is a condition of integration. The sign-off reads 2.17% on
VDD and 1.31% on VSS with it (run record r08), against the top's share of
2.3%. With the array shifted by half a pitch in x and y, 18 whole pads fall on
the die, and the same analysis, run outside sign-off on a copy of the
configuration (``scripts/bump_map.py --shift 0.5``), reads 2.39% on VDD and
2.06% on VSS, both at SRAM 0. That is 0.09 points over the top's share on VDD
and within the 3% of a rail with a lane's 0.51%.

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
so cross the die in the strip. The lanes' chain inputs are not: with those 32
nets on M6 as well, the strip's M6 filled and the routability check failed.

Clock trees
~~~~~~~~~~~

Each clock port has a strong buffer at its pin, and the core_clk and axi_clk
muxes stand beside their pins on the west edge. The tree builder runs from the
core_clk mux to the lanes' core_clk pins, whose insertion delay it takes from
the lanes' Liberty, to the top's flops behind the estimator's gate and to the
SRAMs behind theirs. Every clock net that spans over 40 um gets double width
and spacing on M6 and M7, because on M4 at the default width the global routes
made the trunk 100 ps slower than the builder's estimate. After the tree is
built the design is routed globally once, and the balance is judged on those
routes:

* Where the SRAMs come after the flops, their gate is moved up the core tree
  one buffer at a time, and a chain of SLVT buffers 10 um apart ahead of the
  gate brings them to the flops' mean arrival. These cells scale from the slow
  to the fast corner as the core tree does.
* A chain of the same buffers after the axi_clk mux brings the register tree
  to the core tree's arrival at the register file.
* Each rx_clk runs buffered along the south margin, one BUFx12f every 60 um
  with double spacing, to its lane's rx_clk pin.
* scan_clk runs along the bottom of the strip with one buffer above each
  lane's scan_clk pin, since functional mode holds it at 0 and the tree
  builder leaves it alone.

The r05 layout gave these arrivals on extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow mean
     - Slow max
     - Fast mean
   * - lanes' core_clk pins
     - 313
     - 327
     - 202
   * - estimator flops
     - 500
     - 505
     - 309
   * - register file, core_clk
     - 503
     - 503
     - 310
   * - register file, axi_clk
     - 468
     - 470
     - 289
   * - SRAM clock pins
     - 486
     - 500
     - 294
   * - lane 7's rx_clk pin
     - 221
     - 221
     - 146

Timed flat across the hierarchy on the layout of r08 (``make
check-clocks-top``, late arrivals with the 5% derate), the lanes' pins see
core_clk 361 to 384 ps after the block pin at the slow corner, and the lanes'
own trees add 190 to 197 ps. No flop is more than 588 ps from the core_clk
pin, against the specification's 600 ps, and the skew across the hierarchy
is 48 ps, against 100 ps. The split between the top's tree and the lane's is
not specified; the check prints it. The tree is balanced to the top's own
registers behind the estimator's gate, which sit deepest. In a strip of 15.4
um the same flow left those registers about 100 ps later than the builder's
estimate, and the insertion reached 627 ps (run record r07), which is why the
strip stays at 20 um.
