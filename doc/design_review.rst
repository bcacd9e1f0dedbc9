Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The late changes to the top's power grid and clock
budget were reviewed in the same way, and gave findings R3-1 to R3-5. The
top's changed floorplan (logic in the channels, the chained tone sum, the
outline) was reviewed on its placed and routed attempts, and gave findings
R4-1 to R4-9. The top's changed clock plan for release 1.1 was reviewed in the
same way, first on its budgets (DR-15 to DR-19) and then on concrete cases,
and gave findings R5-1 to R5-13. The outline recovery of release 1.2, which
sizes the top's channels and margins to what they carry, was reviewed on its
plan (DR-20 to DR-23) and then, independently of the floorplan's changes, on
its first layouts (R6-1 to R6-8). Release 1.3's relock change was reviewed on
its plan (DR-24 to DR-28), and its netlist change was read against the
patched RTL and broken with concrete cases, independently of the change's
script and before the sign-off runs that decide it (R7-1 to R7-7). Release
1.4's relock repair was broken with concrete cases on its RTL, cycle by cycle
in simulation, before its layouts were built (R8-1 to R8-4). Each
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
   * - DR-15
     - medium
     - The first budget of 520 ps leaned on an earlier layout that read about
       515 ps. That layout had 90 ps of skew, so it was early because it was
       unbalanced, and no layout had reached 520 ps with 60 ps of skew. Lane
       7's pin, about 450 um from the mux, would have had to be reached in 323
       ps with the derate (0.68 ps/um), while the ``rx_clk7`` chain read 221 ps
       on extracted wires and 337 ps on global routes.
     - The target is 540 ps with 60 ps of skew, and the trunk's delay per
       micron is measured on the extracted wires of a trial chain before the
       insertion is derived in :doc:`floorplan`, section "Clock trees".
     - Trial trunk timed on extracted wires (run record r10); ``make
       check-clocks-top`` at SS, TT and FF (run record r15).
   * - DR-16
     - high
     - The strip was to be chosen at global route, where the tree builder had
       put the top's registers at 502 to 528 ps that read 580 to 627 ps once
       extracted (run record r07). That gap is larger than the 60 to 80 ps kept
       in hand, so a strip chosen there can break the 600 ps cap.
     - Routability is judged at global route. Among the two or three smallest
       strips that pass, the choice is made on their extracted clock figures,
       or the trunks are routed before the signal nets.
     - Extracted clock figures of each candidate strip, run record r11.
   * - DR-17
     - high
     - In scan shift the offset between a lane's two trees is set by the top.
       core_clk reached the lane pins through the core tree at 361 to 384 ps,
       and scan_clk through its repeater chain, tens of ps after the port at
       lane 0 and a few hundred at lane 7. The lane's shift constraints put
       both pins in phase, so its hold padding fits no lane position, and at
       lane 0 the receive tree is early, not late as the lane's pages state.
     - The offset becomes a lane boundary budget in the lane's shift
       constraints, delivered by the top at every lane position without a
       change of lane ports, and ``make check-clocks-top`` prints it in scan
       shift.
     - Lane sign-off in ``scan_shift`` at SS and FF; ``make top-flat-timing``
       in ``scan_shift`` at SS and FF.
   * - DR-18
     - medium
     - The plan named the scan shift simulation as the guard of shift hold. It
       runs without delays on one set of cell models, so it passes with every
       hold cell removed.
     - Shift hold is judged by sign-off timing and flat timing in
       ``scan_shift`` at SS and FF. The simulation checks connectivity only.
     - As DR-17; ``make check-scan-top`` for the chains' connectivity.
   * - DR-19
     - low
     - With the bump array shifted by half a pitch the drop peaks at SRAM 0 in
       channel 0, where M8 is at its widest strap, M9 is the block's supply pin
       pattern and SRAM 0 spans lane 0's west M6 pin band. A plan to strengthen
       the grid there names no free layer.
     - The plan names the levers (more via cuts, M7 over the SRAM clear of the
       pin band) and treats a change of M9 as an interface change.
     - Top sign-off ``ir`` with the stated map (run record r15); the
       shifted-array analysis (run record r13).
   * - R5-1
     - high
     - The insertion sum in :doc:`floorplan`, section "Clock trees" (about 500
       ps at SS) takes the trunk at 0.43 ps/um from a chain routed alone, 80 um
       apart and at double width. The first trial layout of the trunk flow,
       routed and extracted on the 20.2 um strip, reached the lanes' core_clk
       pins at 349 to 356 ps at SS instead of about 300 ps, so the trunk took
       about 275 ps and not 215 ps. Its buffers stood up to 120 um apart, three
       stages of each trunk drive two branches, and its trunk nets were routed
       at the default width and on M1 to M7 (R5-2). Behind the trunks the top's
       registers came at 546 to 656 ps at SS (register file 608 to 614 ps),
       against 506 to 538 ps in release 1.0 on the same measure. That is over
       the requirement's 600 ps and the 540 ps target, and against the lanes'
       flops at about 530 to 550 ps it is about 125 ps of skew across the
       hierarchy, where 100 ps is allowed.
     - The trunk was derived again from trunks built as the stage builds them
       and routed in the strip (run record r10): five stages of SLVT
       ``BUFx16f`` at most 120 um apart, balanced on global routes priced at
       the extracted wires' values. Balancing on extracted wires in the routed
       ECO was not built.
     - ``make check-clocks-top`` at SS, TT and FF; run records r10 to r15.
   * - R5-2
     - medium
     - The trunks are to have double width and spacing on M6 and M7. The kit
       allows only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um on these
       layers, and the sign-off deck flags an M6 wire whose width is an even
       multiple of the minimum (M6.W.3). In the routed layouts every segment of
       every net under the trunk rule is drawn at the default width (TAPER),
       1,815 segments in release 1.0 and 2,862 in the trial, so the rule had no
       effect and the trial chain's figures describe a wire that is not built.
     - The rule keeps the minimum width and asks for double spacing. The router
       still draws the trunks at the default width, which the floorplan page
       states.
     - Sign-off ``drc``, run record r15.
   * - R5-3
     - high
     - The root gates stand beside the mux, where their clock pins see the edge
       about 80 ps after the port, while their enables (``cfg_enable``,
       ``cfg_clear`` and the core reset) are launched by registers on the
       register trunk, which the balance puts behind a whole trunk and its
       local tree. In the trial the enable from ``core_reset_pipe[1]``, clocked
       at 682.9 ps, reached ``u_ram_gate`` (clock at 78.9 ps, setup 54.6 ps,
       reconvergence credit 18.5 ps) with 5.75 ps of slack at SS, and
       ``u_est_gate`` with 6.83 ps. These are the worst paths of the top after
       repair had put SLVT inverters of x8 and x11 on them, so any growth of
       the register trunk makes them fail.
     - The estimator's and SRAMs' delay cells stand ahead of their gates, so a
       gate's clock comes later by its chain and its enable keeps that much
       more of the cycle. One gate per tree stays, with its instance name. The
       root span was not shared.
     - Top sign-off ``slack`` at SS, run record r15.
   * - R5-4
     - high
     - The lane's shift constraints still clock both pins in phase, and the
       section "Lane shift budget" that the plan refers to does not exist, so
       the lane has no budget to close hold against. In the release 1.0 lane,
       from one edge at both pins, the first flop of the receive side's control
       synchronizer is clocked 271 ps after the scan_clk pin at SS and 160 ps
       at FF, and the core-side flop that feeds it 177 ps and 94 ps after the
       core_clk pin. The receive tree thus trails by 94 ps at SS and 66 ps at
       FF. The trunk stage as drafted builds a lead of 60 ps at SS and 38 ps at
       FF. The two trunks share only the port buffer, so with the 5% derates on
       about 330 ps and 275 ps of unshared path (trial, SS) a hold check sees
       the lead move by about 30 ps at SS and 20 ps at FF. One source latency,
       the same at both corners, is then off by at least 22 ps at one of them,
       and the lead that the lane must close against spans about 15 to 90 ps.
     - The lane's shift constraints give each pin a clock of its own, with the
       offset as a source latency of 45 ps and its tolerance of 25 ps as
       uncertainty between the two clocks at every corner, around the lead that
       the top builds (run record r11). ``make check-clocks-top`` judges every
       lane's offset at SS, TT and FF.
     - Lane sign-off in ``scan_shift``; ``make top-flat-timing`` in
       ``scan_shift``; ``make check-clocks-top``; run record r15.
   * - R5-5
     - low
     - The sum counts the port buffer and mux (about 35 ps) and a lead of about
       50 ps apart, but the lead is the delay of the mux and the root buffer
       that the scan trunk does not pass. In the trial it came out at 58 ps at
       SS with no delay cell added. Any lead beyond that is built ahead of the
       lane trunk and so is paid in functional mode as well, where it serves
       nothing.
     - Taken: the lead is the mux and its buffer alone, with no delay cell on
       either trunk, so functional mode pays nothing for it.
     - ``make check-clocks-top``, run record r15.
   * - R5-6
     - medium
     - The five trunks part at the mux, so a path between trunks shares only
       the port buffer and the mux, and a path between neighbouring taps shares
       its trunk only up to their split. With the 5% derates the credit for a
       shared clock path is about a tenth of its delay. In release 1.0 the
       estimator's worst setup path (34.5 ps at SS) carried 68.5 ps of credit,
       and its worst hold paths at FF (22 ps) 45 to 47 ps. In the trial the
       lanes' ``ps_i`` and ``ps_q`` into the chained sum kept 10.8 ps of credit
       at FF and met hold by 9.9 ps only after repair. At SS the chained sum
       kept 53.8 ps (step 5 to step 4) and 73.7 ps (step 3 to the ``S``
       register) of credit, against 81.7 ps on the tracking loop inside one
       tap. Taps 3 and 4 part at the middle node, which stands under the
       estimator's core, so a path across the centre keeps credit for the root
       span only, about 30 ps at SS.
     - Not changed in release 1.1: the trunks part at the root. The lost credit
       is left to the sign-off's timing.
     - Top sign-off ``slack`` at SS and FF; ``make top-flat-timing``; run
       record r15.
   * - R5-7
     - medium
     - The trunks are balanced to the lanes' pins plus the lane's latest
       internal insertion, so that the lanes' inputs with a 0 ps minimum are
       never launched early. The same target makes the top capture the lanes'
       outputs with a 0 ps minimum (``ps_i``, ``ps_q``, ``mark_seen``,
       ``eb_status``) later than the lane's mean that their budgets count from,
       by at least half the lane's own spread (its SS view gives 152.6 to 178.4
       ps) and in the trial by about 25 ps (estimator) to 70 ps (register file)
       at SS. Launches from the register trunk, which reached 656 ps, come up
       to about 110 ps after the lanes' mean, more than the 50 ps clock offset
       in the lanes' 300 ps input budgets. The hand-off view counts the
       core_clk budgets from a top register and flat timing from a lane
       register, so the equalizer ports can read tens of ps apart in the two,
       where ``make handoff-check`` allows 5 ps better in the view.
     - The present target is kept: every trunk is balanced to the lanes' pins
       plus the lane's latest internal insertion.
     - ``make handoff-check``; ``make top-flat-timing`` (hold at FF); run
       record r15.
   * - R5-8
     - medium
     - Along the strip the top's signals run horizontally on M2, M4 and M6
       only, and the wrap nets must use M6 there. In the trial up to 183 nets
       cross a cut of the strip on M6 (167 in release 1.0), of about 290 free
       M6 tracks in the 20.2 um strip with its two M6 strap pairs. The five
       trunk rows as drafted stand at y = 133.7 to 136.9 um, in the band of
       about 50 M6 tracks between the lanes' north edge and the first strap
       pair at 136.2 um, where the nets from the lanes' north pins enter the
       strip. Ten trunk wires at a cut, at double width and spacing, would take
       about 30 of them. At 15.4 um (about 220 free tracks) that load fills M6
       past 90%, and at 12 um (about 175) the present M6 load alone does not
       fit, so the strip cannot shrink to 12 to 16 um with the wraps and the
       trunks on M6.
     - The strip was chosen by layouts at 11, 13, 15 and 20.2 um with the
       trunks in them and the lanes' chain ports moved north (run record r11):
       11 um overflowed, 13 um routed with 121 ps of skew, and 15 um met every
       clock limit.
     - Run record r11; ``make check-floorplan-top``.
   * - R5-9
     - medium
     - The plan holds that the SLVT delay chains scale from SS to FF as the
       trunks do. In the kit's Liberty an SLVT buffer falls to about 0.61 of
       its SS delay at FF, the RVT buffers of the lane's tree to about 0.53,
       and the trial chain of the trunk to 0.66. A chain that stands in for the
       lane's tree, or for the axi_clk tree against the core trunk, leaves a
       different residual at each corner. In both trials the axi_clk chain left
       the register file's axi_clk flops 28 and 41 ps later than its core_clk
       flops at SS, and 21 and 20 ps earlier at FF. In one trial the register
       trunk's chain overshot its target by 40 ps at SS and 23 ps at FF, and
       after routing the register file's core_clk flops came 47 ps (SS) and 73
       ps (FF) after its axi_clk flops.
     - Not changed: the chains stay SLVT. ``make check-clocks-top`` reports the
       skew at SS, TT and FF, and sign-off times the paths between the trees.
     - ``make check-clocks-top`` at SS, TT and FF; sign-off ``slack``; run
       record r15.
   * - R5-10
     - low
     - The SRAM trunk is to drive the delay-matching registers near each tap,
       but only the eight SRAMs (16 clock pins) run on the clock behind
       ``u_ram_gate``. The delay-matching control runs on the ungated core
       clock and stands in the centre 30 um. Hung on the gated trunk it would
       stop while the canceller is idle, which changes what the design does.
     - As built: the SRAM trunk drives the SRAMs' clock pins only, and the
       delay-matching control stays on the register trunk. The floorplan page's
       table says so.
     - Sign-off ``equiv``; ``pjc_tb +test=idle``.
   * - R5-11
     - low
     - The gate watchers reach ``u_est_gate.u_icg`` and ``u_ram_gate.u_icg`` by
       their place in the RTL and are added to RTL bench runs only. Moving the
       gates changes nothing that they see, so they do not cover what the trunk
       stage does to the netlist, which swaps both gates' cells and moves every
       clock pin behind them to a tap net. A gate cloned for a trunk, or a
       register moved to a tap of another trunk, would pass every RTL run.
     - One cell per root gate stays under its instance name. An idle check of
       the final netlists behind each gate was not added, which stands as a
       weakness.
     - Sign-off ``equiv``; ``make check-idle-power``.
   * - R5-12
     - low
     - The integration notes ask the chip to balance the equalizer's tree to
       526 ps at SS, 409 ps at TT and 343 ps at FF, and give 588 ps as the
       furthest flop. The trunks move all of these (the trial's top register
       groups averaged 566 to 612 ps at SS), so a chip balanced to release 1.0
       would be off by tens of ps at each corner.
     - The balance figures and the furthest flop are restated in
       :doc:`integration` from the release 1.1 layout.
     - ``make check-clocks-top`` at SS, TT and FF, run record r15.
   * - R5-13
     - low
     - Outside flat timing the top's shift constraints still clock every
       ``rx_clk`` port with scan_clk in phase, so the top's own sign-off times
       each lane's receive-side chain ports (``scan_in[4k+2]``,
       ``scan_in[4k+3]`` and their outputs) from the ``rx_clk`` route, which
       reaches the lanes 27 ps (lane 0) to 214 ps (lane 7) after the port at
       SS. In shift these chains are clocked from the scan trunk, about 300 ps
       or more after the port, so that sign-off's hold figures for them hold
       for no real case. Only flat timing, which now holds the ``rx_clk`` ports
       low, sees the real one.
     - :doc:`integration` says that the view-based shift figures of the
       receive-side chain ports are not the block's, and flat timing judges
       them.
     - ``make top-flat-timing`` in ``scan_shift``, run record r15.
   * - DR-20
     - high
     - The outline recovery sized the SRAM pin gap for 84 non-data nets. As
       distinct nets the gap carries 17 (18 in the plan, which counted the two
       clock pins apart, though both ports share one clock net): the address
       bits, one enable net, the clock and one tie for the 64 mask pins. With
       the 0.576 um clearance to the lane on the west, a 9.216 um channel
       leaves a 0.28 um gap with 13 M3 and M5 tracks, and the tie cells cannot
       stand in the gap, which has no rows.
     - The mask pins of each SRAM share one tie cell, placed in the channel's
       first row above the SRAM. The clearance is 0.192 um, one step of the
       blocks' origin step, across which no metal of the two blocks meets;
       it leaves 0.664 um and 31 tracks (25 with the spacing to wide metal)
       in a 9.216 um channel. The
       floorplan script counts the free tracks of every gap and stops if one
       has fewer than its nets.
     - ``make top-floorplan`` (its track count); detailed routing of the top
       with no violation left, and its sign-off ``drc`` (two draws of 138 of
       the die's 690 windows, which windows hold the SRAM edges not read out)
       and ``routing``, run records r16 and r17.
   * - DR-21
     - high
     - The plan's heights were not snapped to rows: 147.444 and 145.944 um
       build as 147.69 and 146.07 um. At a 9.792 um channel the outline then
       allows a strip of at most 13.746 um, where 13 um overflowed in three
       places and 12 um in 42. The 13 um overflow lies at the east edge of the
       wrap registers' region (31 to 51 um along the strip), and the 12 um
       overflow in the south margin is strip traffic pushed there.
     - The floorplan script prints the largest strip that builds in whole rows
       for each candidate width, from its own figures (:doc:`floorplan`,
       section "Sizes"). The second wrap register moves over channel 0, so its
       outputs turn south where they leave it, and the register file's region
       keeps clear of lane 0's equalizer ports.
     - Global routes of each candidate strip with their congestion reports,
       run record r16.
   * - DR-22
     - medium
     - Channel 0 carries both 48-bit wrap buses, kept to M6 and M7, so all 96
       nets run on M7 past SRAM 0's M7 straps: about 103 tracks at 9.792 um
       and 94 at 9.216 um.
     - Both buses may also use M5 for their vertical stretches, which gives
       257 free tracks in channel 0 at 9.864 um. Channel 0 is one x step wider
       than the others for SRAM 0's read data, which leave its pin gap
       northwards too.
     - Detailed routing of channel 0; flat timing of the wrap paths at SS and
       FF, run records r16 and r17.
   * - DR-23
     - low
     - The east margin was sized for 96 nets. Lane 7 has 48 connected east
       nets (its ``nb_east_out`` is open), but on M7 alone, with the strap
       that falls there, they need about 3.8 um, not 3.
     - The east margin is 1.998 um, for the 48 nets on M5 and M7, with lane 7's
       east inputs allowed M5 (61 free tracks). The die edge outside the core
       is not counted.
     - Routing of lane 7's east nets; flat timing of the wrap paths, run
       records r16 and r17.
   * - R6-1
     - high
     - The pin gaps carry more nets than the 17 they were sized for. On the
       first layout of the narrowed floorplan, the hold repair had put a buffer
       on 17 to 64 of each SRAM's 64 write data nets, above or below the SRAM,
       so each such net turned in the gap twice, and SRAM 0's and SRAM 7's 48
       read data nets for the wrap buses have a third pin away from the gap.
       The gaps of SRAMs 0 to 7 carried 157, 80, 80, 52, 147, 146, 112 and 194
       turning nets, and the route left 419 violations, 109 of them in
       channel 7. The floorplan's count sampled only the address and control
       band of each gap.
     - The write data nets are kept from the repairs and the SRAM trunk leads
       the target (R6-5). Channels 0 and 7 take one more x step for the read
       data that turn there, and those nets may use M5 over the SRAM's pin
       edge. The count covers the read data band of SRAMs 0 and 7 and counts
       their 65 nets.
     - ``make top-floorplan``; detailed routing with no violation left, run
       record r16.
   * - R6-2
     - medium
     - Lane 7's east inputs reach the east margin from the south margin, not
       from the strip: 40 of the 48 nets run from SRAM 0 along the south
       margin through 390 repeaters (381 in release 1.1) and climb the margin
       from its foot, where the route's densest place lay.
     - The floorplan document states that route. The margin's count now
       starts just above the lane row's bottom edge, and the short M5 straps
       that the grid generator left there are dropped. The foot itself, where
       M6 and M7 are blocked, is not counted; the route and flat timing judge
       it.
     - Detailed routing with no violation left; flat timing of SRAM 0 to lane
       7 at SS and FF, run record r17.
   * - R6-3
     - medium
     - The free-track counts took the minimum spacing, not the kit's 0.072 um
       spacing to wide metal, which applies beside every strap and the lanes'
       obstruction. With it, channel 0 holds 86 free M7 tracks at SRAM 0's
       height for 96 nets, where 96 were printed.
     - The counts use the spacing to wide metal and judge M5 and M7 together
       in channel 0 (236 tracks); the M7 figure is given for reference.
     - ``make top-floorplan``.
   * - R6-4
     - medium
     - The die keeps 80.6 um2 under the outline, less than one x step of one
       channel (85.8 um2) or one strip row (122.1 um2), and the first layout
       left 204 violations in the strip, 47 at the register file region's
       east edge and 147 along the lanes' north pins.
     - The register file's region moves to lane 0's west end, clear of lane
       0's equalizer ports. Channel 0 gives up the x step that channel 7
       takes. The route calls the router a second time from its own wires
       where the first call leaves violations at pins and supply wires. The
       smaller strips of 14.556 and 14.016 um were routed too.
     - Detailed routing of 15.096, 14.556 and 14.016 um strips, run record
       r16.
   * - R6-5
     - medium
     - The write data hold can no longer be repaired, and the lane trunk's
       spread on global routes eats its margin: at the clock stage the lanes'
       pins spread over 39 ps at SS, and SRAM 6's ``wdata_in[11]`` had 10 ps
       of hold at FF at global route. The sign-off's extraction has read hold
       up to 16 ps worse than the router's.
     - The SRAM trunk leads the target by 45 ps at SS (40 ps on the release
       layout's balance report), which the balance on the routed wires
       keeps. The sign-off then judges every write data pin's hold with the
       rest.
     - Balance report, run record r16; the release's sign-off, whose worst
       hold at FF over every endpoint, the SRAMs' ``wdata_in`` pins among
       them, is +12.0 ps, run record r17.
   * - R6-6
     - low
     - The first layout's route left 8 M6 shorts into the lanes' obstructions
       at lane 3's and lane 5's east edges and lane 0's west edge, from cells
       in the narrowed channel rows.
     - None beyond R6-4: the second router call clears every violation.
     - Detailed routing with no violation left; sign-off ``drc``, run record
       r17.
   * - R6-7
     - low
     - The SRAM trunk's lead is a designed skew that no document stated, and
       ``make check-clocks-top`` does not see it, because the SRAMs have no
       register group in their Liberty view.
     - :doc:`floorplan` states the lead and its reason, and the balance
       report gives the SRAM trunk's mean against the target.
     - Balance report, run record r16; flat timing of the SRAM ports at SS
       and FF.
   * - R6-8
     - low
     - Stale statements: the gap carries 18 control nets after the clock
       trees, the SRAM grid's straps end 0.42 to 1.32 um inside the SRAM
       rather than at its west edge, most of SRAM 0's wrap bus leaves south,
       the narrowed die holds 27 bumps (14 VDD, 13 VSS), and the offset table
       of the drop came from the old die.
     - :doc:`floorplan` is corrected; the offset table is run again on the
       release layout.
     - Run record r17.
   * - DR-24
     - high
     - The spare groups beside the control region (180 and 270 um) hold two
       each of NAND2, NOR2, INV and AO22 and two buffers. Forcing six register
       inputs plus the relock term and the ``RETRIES`` increment needs 9 to 17
       cells, with only the two AO22 able to AND or OR in one cell.
     - The restart goes through the sequencer's disable path: every
       next-state input that reads ``enable`` reads ``enable && !restart``
       but ``enable_seen``, and only the settings latch and the ``RETRIES``
       increment change besides. The layout needs seven cells. On spares
       alone the acquisition path missed setup at SS by 265 ps, so six new
       cells in free sites carry the restart path, with every start cell kept
       in place, and the ID bit takes a spare.
     - Run record r19 (spare use, the metal-only attempts and their paths);
       the sign-off's ``slack``, ``frozen`` and goals on the changed top, run
       record r20.
   * - DR-25
     - high
     - The sequencer's flops have no reset pin, so a gate placed after the
       synchronous reset overrides it: ``core_reset`` in the cycle of an
       ``align_error`` pulse in ``RUN`` would load ``CLEAR`` where the RTL
       loads ``OFF``. A patch written as behaviour also differs from a forced
       netlist in unreachable states, which register-by-register equivalence
       compares.
     - The restart enters through the disable path, ahead of the reset, and
       the RTL patch writes the same logic at the same registers. The plan
       script compares every register's next state of the changed netlist
       with the synthesized patch before the layout is touched.
     - The sign-off's ``equiv`` and ``rtl`` on the changed top; the bench run
       ``core_reset`` with the core reset in the cycle of a marker time-out,
       run record r20.
   * - DR-26
     - medium
     - The group at 60 um holds four logic cells, and decoding ``ID``'s index
       takes at least nine.
     - Bit 30 of the read word is 1 for ``ID`` alone, so bit 4 takes the
       decode of index 0 through one spare AO22 wired as an OR, and the RTL
       patch is the new ``ID`` value.
     - The sign-off's ``equiv``; the bench runs ``regs``, ``reset_min`` and
       ``axi_reset``, which read ``ID``, run record r20.
   * - DR-27
     - medium
     - A relock on a marker time-out can fall while an ADC relink has stopped
       ``rx_clk``. That lane's buffer misses its flush, its latency after the
       restart is arbitrary, every window is discarded and ``ACQUIRE`` never
       ends.
     - A discarded acquisition window also restarts as a retry, through the
       same path (``window_last && !all_seen``).
     - The bench run ``deskew``, which stops every ``rx_clk`` for 2,000
       cycles across a relock with the lanes restarting 12 cycles apart and
       sees the canceller run again, run record r20.
   * - DR-28
     - medium
     - The plan ran the change on the routed top, but fill is added only at
       the final stage, so the changed layout would hold every filler that
       the start lacks and the base-layer comparison would fail.
     - The change starts from release 1.2's final, filled database and saves
       before extraction, as the final stage does. Fill gives up sites only
       where a new cell stands, and the sign-off does not count fill as a
       start cell.
     - The sign-off's ``frozen`` check and goals on the changed top (6 cells
       added, none moved, removed or resized), run records r19 and r20.
   * - R7-1
     - medium
     - The change adds six cells in sites that hold fill in release 1.2, but
       the make include and the stage still called it metal-only, and the
       README and the integration notes said nothing of release 1.3. Masks
       ordered as for a metal-only change would leave ``eco_enable_run_n``
       and ``eco_no_bump`` floating at the sequencer's inputs.
     - The comments are corrected, and the README and :doc:`integration`
       state that release 1.3 needs every mask layer.
     - Run record r20.
   * - R7-2
     - medium
     - The four-state reset check did not run on release 1.3, and its bench
       expects the old ``ID``, so it failed on the patched RTL.
     - ``eco/tb_reset_x.patch`` takes the new ``ID``, and CI runs the check
       on the patched sources as well. It passed on the patched RTL and, in
       a scratch run, on the changed netlist.
     - ``ci-reset-x``.
   * - R7-3
     - low
     - The frozen table holds only V7 to M9, so the supply grid on M1 to M7
       and the signal wires there are not compared, and the count of
       rerouted nets had no bound.
     - The change stage compares every supply wire before and after (96,762
       shapes unchanged; seen failing on a removed VDD box), the goal bounds
       the rerouted nets at 56, and run record r19 names the 38 neighbours.
     - Run records r19 and r20.
   * - R7-4
     - low
     - The plan script compared only the registers found in both netlists by
       name, so a cloned register under a new name would have been skipped.
     - It fails on any register found on one side only (seen failing on a
       renamed copy of ``u_sequencer.locked``).
     - ``make eco-plan``.
   * - R7-5
     - low
     - Run record r19 gave the legalizer's moves as within 16 um (one cell
       moved 19 um) and named bit 30 where the plan takes the decode of
       index 0.
     - The record is corrected.
     - Run record r19.
   * - R7-6
     - high
     - The first frozen table listed the layers that the change uses under
       ``layers``, which the check holds unchanged, and named fill as an
       exception, which matched nothing. 13 items failed.
     - The table holds V7 to M9 and names no exception.
     - The sign-off's ``frozen``, run records r19 and r20.
   * - R7-7
     - high
     - In the first build each new cell bore the name of its output net,
       which the sign-off's netlist reader and both simulators refuse.
     - New cells are named ``eco_gate_*``.
     - The sign-off's logic checks, run record r19.
   * - R8-1
     - high
     - The held start load checked only that the write side had restarted
       and written four words. A stop of every ``rx_clk`` (or of one) after
       that and before the acquisition started the lanes on stopped writers,
       and ``ACQUIRE`` has no time-out, so the lock came at the lead that the
       stop left: with every clock stopped at edge 24 of the restart table
       for 40 cycles, every lane's writer was 40 to 43 words ahead and every
       lane's overflow bit stayed set; with lane 3 stopped for 5 cycles after
       the start load, its lead was 2 words and a wander of two words made
       its reader overtake its writer.
     - Until its deskew step each lane watches its synchronized write
       pointer. Four core cycles without a move count as a stop: the lane
       drops its start, sends the clear to its write side again and takes
       the start again once the write side is fresh.
     - Bench runs ``deskew`` and ``regs`` (every clock stopped before the
       start load, one lane stopped after it with a wander), lane bench runs.
   * - R8-2
     - medium
     - The first form of the handshake echoed the write side's clear back to
       ``core_clk`` through a new synchronizer and sent a new request
       register to the write side. The lane's constraints bound only the
       registers that they name, so both crossings were timed as single-period
       paths, and across the hierarchy the echo's hold read -132.8 ps at FF.
     - The clear sent to the write side keeps the register name that the
       constraints bound (``clear_q``), and the handshake reads the flush
       from the Gray write pointer, which they already bound. No crossing is
       added.
     - The lane's ``crossings`` and timing checks, ``make top-flat-timing``.
   * - R8-3
     - low
     - After the deskew step, a lane whose ``rx_clk`` stops for a multiple of
       32 cycles meets the same buffer slots again, so its next marker comes
       on the period and agrees. Its stale words leave with ``eq_valid``
       high, and only its underflow and overflow bits in ``ERRORS`` show it.
     - None. It stands in the specification's known limitations.
     - None.
   * - R8-4
     - low
     - The bench still expected release 1.3's ``ID`` and release 1.3's second
       retry in its case with every clock stopped, and the documents still
       described release 1.3.
     - The bench patch of release 1.4 and the documents follow the repair.
     - Every bench run.
