Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The late changes to the top's power grid and clock
budget were reviewed in the same way, and gave findings R3-1 to R3-5. The
top's changed floorplan (logic in the channels, the chained tone sum, the
outline) was reviewed on its placed and routed attempts, and gave findings
R4-1 to R4-9. Each
finding below was worked through as a concrete case. The table gives the failing case, its severity, the fix now in
:doc:`spec`, and the test or run that covers it. Bench runs are named by their
plusargs (top bench ``pjc_tb``, lane bench ``pjc_lane_tb``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Every lane uses the coefficients of positions 0 to 7. With the tone at
       28/64 of the sample rate, lane ``k`` carries the tone times
       ``(-1)**k``, so the plain sum of the eight partial sums is zero.
     - The top negates the odd lanes' partial sums before the sum.
       ``K_TONE`` stays even so that every rotation is a sign or a swap.
     - ``pjc_tb +test=tone`` (pure tone, bit-exact against the model);
       model test of the rotated and plain sums.
   * - DR-2
     - high
     - Neighbor samples reach lanes 0 and 7 from different frames, so 8 of
       64 samples per cycle would be filtered with the wrong frame.
     - Lane 7's east samples come straight from SRAM 0's read data, lane 0's
       west samples from SRAM 7 through two top registers, so every neighbor
       input is registered one cycle after the lane's own word.
     - ``pjc_tb +test=nocorrect`` and ``+test=workload``, bit-exact on lanes
       0 and 7.
   * - DR-3
     - high
     - Synchronous resets and the disable stop at the root clock gates:
       ``eq_valid`` is X after reset, freezes at 1 on disable, and stale
       frames go out valid on re-enable.
     - Each gate opens on run, clear or its domain's reset. The enable
       sequencer drops ``eq_valid``, clears pointers, valid bits, deskew and
       loops, and only then closes the gates.
     - Four-state reset check (``tests/reset_x_check.sh``);
       ``pjc_tb +test=regs`` (disable and re-enable
       mid-traffic), ``+test=axi_reset``, ``+test=core_reset``.
   * - DR-4
     - high
     - A read pointer set every cycle from the synchronized write pointer
       steps by 0 or 2 when the ``rx_clk`` phase crosses the synchronizer's
       window.
     - The read pointer is a counter that advances by one per cycle, loaded
       only at start and by a relative step-back at deskew.
     - ``pjc_lane_tb +test=wander`` (phase ramp of two periods, 20 ps
       jitter, every word once and in order).
   * - DR-5
     - medium
     - The loop accumulators had no reset and stayed X, or started from
       stale values with ``eq_valid`` high.
     - They clear on reset and on every enable. ``est`` is held at 0 and
       ``eq_valid`` low until ``SETTLE`` frames after lock.
     - Four-state reset check through lock; model test of pull-in from a
       frequency offset.
   * - DR-6
     - medium
     - A marker spread of 16 ``rx_clk`` cycles can appear as 17 core cycles,
       so offsets 0 to 16 cannot lock.
     - Offsets run from 0 to 18, and the buffer depth covers them
       (:doc:`spec`, elastic buffer).
     - ``pjc_tb +test=deskew``; ``pjc_lane_tb +test=stepback``.
   * - DR-7
     - medium
     - At 11 or 13 taps the derivative needs 5 or 6 samples beyond each edge,
       but the neighbor ports carried 4.
     - Neighbor ports are ``8*(TAPS-1)/2`` bits. Lane edge pins and channel
       tracks are reserved for 13 taps.
     - Lane filter run at TAPS 5, 9 and 13 (``tests/run_lane_taps.sh``);
       lane pin plan.
   * - DR-8
     - medium
     - The data-side cycles were added to the delay instead of subtracted,
       and a change of ``LP_SHIFT`` while running left the delay wrong.
     - The hardware derives ``DM_DELAY = L_EST + G - L_DATA + DM_TRIM``.
       ``LP_SHIFT`` and ``DM_TRIM`` act only at the next enable.
     - ``pjc_tb +test=lp0``, ``+test=lp5``, ``+test=trim`` (bit-exact against
       the model); model test of zero lag for ``LP_SHIFT`` 0 to 5 with the
       tracking loop off. With the loop on, jitter near the loop bandwidth
       leads the estimate, so zero lag at 2 and 20 MHz is not a property of
       the algorithm (:doc:`spec`, known limitations).
   * - DR-9
     - medium
     - 21,000 lane cells with scan flops fill 72% of a 46 x 96 um lane, not
       58%.
     - The lane is sized from its first synthesis at 58%.
     - Lane synthesis and floorplan records in ``runs/``.
   * - DR-10
     - medium
     - ``rx_clk0`` to ``rx_clk7`` were placed on the south edge, against the
       requirement that clocks enter on the west.
     - The clocks enter on the west edge and are carried to each lane's
       south pin. ADC input delays are given against the lane's clock pin.
     - Floorplan check of pin sides; sign-off ``sdc`` and ``slack`` on the
       ADC inputs.
   * - R2-1
     - high
     - A second sample of the write pointer at lock can differ by one from
       the first, so one lane emits a frame behind the others for good.
     - The write pointer is sampled once, at the start load. Deskew steps the
       running pointer back by the offset, and lock needs all eight markers
       in one cycle.
     - ``pjc_lane_tb +test=stepback``; ``pjc_tb +test=deskew``.
   * - R2-2
     - high
     - An asynchronously asserted reset reaches the D inputs of running
       synchronous-reset flops, and a flop read by a domain outside reset can
       go metastable.
     - Two plain flops on the ungated clock follow each reset synchronizer.
       Synchronous resets and gate enables use the second one, so assertion
       is also synchronous.
     - ``pjc_tb +test=axi_reset`` and ``+test=core_reset``; crossings check
       of the reset scheme.
   * - R3-1
     - high
     - The top's drop passes only with each rail fed from its own 50 um bump
       array. With the same sites shared by both rails as a checkerboard the
       r06 layout reads 2.18% on VDD, over the top's 2%.
     - The bump map is stated on the floorplan page, and chip integration must
       give the top at least those bumps. The grid is not changed.
     - Sign-off ``ir`` with the stated feed points (r06).
   * - R3-2
     - high
     - Timed flat on the layout's own extraction, the lanes' ``ps_i`` and
       ``ps_q`` outputs miss hold into the estimator by 5.3 ps at FF, while
       the router's extraction read them 26 ps better.
     - Flat timing extracts the top itself, and the ECO's hold margin went
       from 20 to 35 ps.
     - ``make top-flat-timing`` (hold +10.1 ps at FF); sign-off ``slack``.
   * - R3-3
     - medium
     - The core_clk tree reaches the lane pins 360 to 386 ps after the block
       pin at SS, past the top's 320 ps share, and the deepest flop is at
       591 ps, leaving 9 of the 40 ps margin.
     - None yet: the tree is balanced to the estimator's gated registers. The
       miss stands in ``signoff/pending`` (``clock_top_share``).
     - ``make check-clocks-top``.
   * - R3-4
     - low
     - The SRAM grid's M6 straps cover 43 of the 96 neighbor slots, so 382 of
       the 672 neighbor wires jog through M5 or M7 instead of running straight
       on M6.
     - The floorplan page says so. Their slack is at least 71 ps of hold and
       632 ps of setup, so the straps stay.
     - Sign-off ``slack``; ``make top-flat-timing``.
   * - R3-5
     - low
     - Neighbor lanes' clock pins differ by up to 23 ps at FF, which the
       lanes' minimum neighbor budgets of 20 ps do not cover.
     - None needed: the neighbor paths keep at least 71 ps of hold, timed
       flat.
     - ``make top-flat-timing``.
   * - DR-11
     - high
     - The outline at 52% leaves a strip of about 8.35 um: about 160 M4 and
       108 M6 tracks once the straps are out. With the estimator at the
       centre the worst cut carries about 390 nets, 160 of them partial
       sums.
     - The tone sum is chained lane by lane (44 bits a cut, ``L_EST`` 29)
       and the top's logic placed by data flow in the channels. Three
       different floorplans still missed the routability check at 8.35 um,
       so the die is 73,029 um2 with a 20.2 um strip that holds the logic,
       and the outline stays in ``signoff/pending``.
     - Run record r07 (each attempt's placement and congestion, global
       routing of attempts 5 and 9).
   * - DR-12
     - high
     - The top's 1.08% drop rested on each rail having its own 50 um bump
       array. On one array with alternating rails r06 read 2.18% on VDD, and
       an array shifted by half a pitch keeps fewer whole pads.
     - The IR analysis feeds one 50 um array whose sites alternate between
       the rails (``scripts/bump_map.py``), against the top's share of
       2.3%. The map is a condition of integration, and the half-pitch shift
       is reported as its sensitivity.
     - Top sign-off ``ir`` (2.17% VDD, 1.31% VSS, run record r08). Shifted
       by half a pitch, outside sign-off: 2.39% VDD and 2.06% VSS, 0.09
       points over the top's share on VDD and within 3% with a lane's 0.51%.
   * - DR-13
     - medium
     - The lane's outline of 6,050 um2 leaves 44.9 um2 for more cells at
       58%. One more height step of 2.16 um would break it and widen the top.
     - The lane's 26 spare groups take 18.8 um2. The lane stays 129.6 um
       high.
     - Lane sign-off ``goals`` (6,046.6 um2); ``make check-utilization``
       (57.6%).
   * - DR-14
     - medium
     - The outline's 52% counts the top's cells over a strip, but the check
       counted every top row, channels included, and would read about 14%.
     - The specification defines the starting utilization over the rows open
       to logic, the rows that no placement blockage covers, and the check
       measures that. The channel layout reached 52.0%. The final layout's
       logic rows are the strip's, so it reads 19.7%, which stands in
       ``signoff/pending``.
     - ``make check-utilization``.
   * - R4-1
     - high
     - The wrap nets' repeaters followed the straight line between their
       pins, through the lanes, and were legalized into the south margin (229
       of 260 on SRAM 0's nets), where M6 and M7 are closed. The nets then ran
       on M2 and M4, one bit 905 um for a span of 456 um, and in the channel
       layout the routed wrap paths missed setup by 283.5 and 154.3 ps at SS.
       r06's layout has the same repeater placement (227 in the margin).
     - Carrying each wrap net along the strip by a chain of buffers fixed the
       placement in the channel layout, which was not taken further (run
       record r07). The final layout keeps the logic in the strip as r06 did,
       where the wrap paths meet timing with their repeaters in the margin.
     - Top sign-off ``slack``; ``make top-flat-timing``.
   * - R4-2
     - high
     - In the channel layout, the top's port buffers on the ADC and
       equalizer ports, taken off after ``buffer_ports``, were put back by the
       loop that buffers the remaining bare ports: 520 cells in the margin and
       648 in the strip.
     - Fixed on the channel layout's scripts. The final layout keeps the
       top's port buffers, as r06 did, since its strip holds logic anyway.
     - Run record r07.
   * - R4-3
     - high
     - At the outline the cut over lane 0 carries about 500 nets on about
       550 free tracks: 126 between the register file and the control, 96
       wrap, 59 scan, 41 tone sum. The routability verdict also changes
       between stages and draws near the edge.
     - The outline stays pending with the smallest strip tried that meets
       every target (20.2 um); 15.4 um routed and met setup and hold but not
       the clock insertion cap. Chaining each lane's scan chains through its
       neighbor would take about 56 nets off the cut, but changes the
       specification's 35 chains and is not done in this release.
     - Run record r07; ``signoff/pending``.
   * - R4-4
     - medium
     - The layer rule of the wrap nets took every non-clock pin of the wrap
       flops, the scan enable among them, and so held the whole ``scan_en``
       tree (141 nets) to M6 and M7. The trunk rule held the ``rx_clk``
       chains to M6 and M7 in the margin, where both are closed.
     - The rule now takes only the flops' D and QN nets. The ``rx_clk``
       chains keep the trunk rule, as in r06, and route on M4 in the margin.
     - Top place log (320 held nets, from 1,000 and more).
   * - R4-5
     - high
     - The root clock gates stand in the middle of the strip, fed from a leaf
       of the ungated tree, and the routed channel layout reached 602.3 ps at
       the top's flops (the review's own extraction, before repair).
     - With the logic in a strip of 15.4 um the routed top reached 627 ps
       and 110 ps of skew at SS, and a tree with every clock net over 15 um
       on M6 and M7 at double width 616 ps and 104 ps. With a strip of 20.2 um
       the top reaches 588 ps and 48 ps, so the strip is 20.2 um.
     - ``make check-clocks-top``; run record r07.
   * - R4-6
     - medium
     - In the channel layout the 52% held only as an average over the logic
       rows: per channel the fill ran from 28% to 73%.
     - Not carried into the final layout, whose logic stands in the strip.
     - Run record r07.
   * - R4-7
     - medium
     - Each step of the tone sum and each CORDIC stage that crosses a lane
       puts a lane pitch of wire and a full-width add into one cycle: -47.5
       ps after global routing in the channel layout.
     - In the strip the steps stand together near the centre. The routed
       ECO closes what remains.
     - Top sign-off ``slack``.
   * - R4-8
     - low
     - The spare groups in the channels stand below the SRAMs, at least 58 um
       from the channel logic, and the nine in the strip among its wires.
     - Accepted: a metal-only change reaches them on M4 to M7.
     - None.
   * - R4-9
     - low
     - The specification gave the die as at most 67,500 um2.
     - The specification gives the outline and the built die apart.
     - Read in the specification.

