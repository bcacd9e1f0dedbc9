r19: the relock change on release 1.2's top
===========================================

Release 1.3 makes the sequencer restart by itself (:doc:`../doc/spec`,
section "Restart after an alignment error"). The change was planned as a
metal-only ECO on release 1.2's final, filled top, taking the spare groups at
150, 180, 270 and 315 um for the sequencer and at 60 um for the register file.
This record gives the attempts. The spares alone missed setup at SS by 265 ps
at best, so the restart path takes six new cells in free sites, with the
placement of every start cell kept, and the change is a base-layer ECO. The
lane and release 1.2's top are those of run record r17, bit for bit.

Every attempt starts from release 1.2's final database, finds the nets with
``scripts/eco_plan.py``, reconnects the cells with ``flow/eco/eco.tcl``
(incremental global route, the touched nets' wires destroyed, one detailed
route) and reports timing on the router's own extraction. Attempts 1 and 3
ran from the working tree as it then stood; attempt 2 is repeated by
``make eco-route ECO_CELLS=spares`` and attempt 4 by ``make eco-route``
(commit ``fd5c6bc``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst path
   * - 1
     - spares: restart as one AO22 (group 3, 180 um), enable_run NOR2 and
       the settings NAND2 beside it, the retry term's AND on the AO22 of
       group 4 (270 um), ID bit on group 0
     - -318.4 (TNS -7,394, 20 ends)
     - +12.7
     - ``align_error`` to ``retries[5]``
   * - 2
     - spares: the error term as a NOR2 of the registers' QN nets (group 2,
       151 um), the acquisition term's AND (group 4), the NOR of both, the
       NAND2 of enable that replaces the enable inverter's loads and the
       retry term (group 3), the settings NAND2 (group 2)
     - -264.6 (TNS -5,803, 20 ends)
     - +12.7
     - ``mark_q[0]`` through the acquisition decode to ``latch``
   * - 3
     - new cells: NOR2 of the QN nets, AND2 of the acquisition term, NOR2,
       NAND2x2 beside the enable inverter's loads, the retry term's AND2 and
       NAND2 beside its loads; ID bit on the spare of group 0
     - +3.0
     - +12.7
     - ``mark_q[0]`` through the acquisition decode to ``latch``
   * - 4
     - as attempt 3, with the acquisition AND2 and the NOR2 joined in one
       AOI21
     - +31.3
     - +12.7
     - release 1.2's own (``u_est.u_cordic`` stage 2), the change's best
       at ``latch`` +32.6

Cause
-----

Attempt 1 read ``align_error`` from the end of three inverters that repairs
had strung out to x = 93 um, 135 um from the register, and its x1 spares drove
40 to 90 um of wire each:

.. code-block:: text

     467.60  clock at u_deskew.align_error/CLK
     934.36  rebuffer550/Y (INVx2, at x = 93 um)
    1038.51  spare_3_ao22x1/Y (AO22x1, 180 um)
    1133.49  rebuffer3434/Y
    1369.87  spare_4_ao22x1/Y (AO22x1, 270 um, slew 207 ps)
    1611.31  u_sequencer.retries[5]/D, required 1292.95, slack -318.36

Attempt 2 took the nets nearest the registers and kept the retry term on the
raw enable, which closed the error path. The acquisition term then failed:
the deskew controller's ``all_seen`` decode (an OR5) ends at 705 ps at
x = 246 um, and the sequencer's next-state logic behind the enable inverter's
loads, which stand in channel 3 at (233, 110) um, needs 334 to 342 ps to the
state and latch registers, which require the data by 1,250 to 1,261 ps. Three
gates and their wires must fit in about 200 ps, and the nearest spares stand
37 to 90 um from that logic:

.. code-block:: text

     705.02  _16006_/Y (OR5x1, all_seen, at x = 246 um)
     862.88  spare_4_ao22x1/Y (270 um, slew 264 ps)
     956.27  spare_3_nor2x1/Y (180 um)
    1090.23  spare_3_nand2x1/Y (slew 267 ps into channel 3)
    1525.18  u_sequencer.latch/D, required 1260.53, slack -264.65

No choice of spare groups closes it: with the three gates in one group the
NAND2 still drives 67 um or more to the loads, and the enable input then runs
160 um. The change therefore takes new cells, which the plan puts by what
they read or drive, and the router legalizes them in free sites with every
other cell held. Attempt 3's AND2 and NOR2 left 3 ps; one AOI21 in their
place gave attempt 4.

Release 1.3's change
--------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Place (um)
   * - ``eco_gate_locked_error`` (NOR2x1)
     - ``locked && align_error``, from both registers' QN
     - (231.6, 131.1)
   * - ``eco_gate_no_restart`` (AOI21x1)
     - ``!(window_last && !all_seen || locked && align_error)``
     - (233.6, 126.5)
   * - ``eco_gate_restart`` (INVx1)
     - ``restart``
     - (233.7, 126.2)
   * - ``eco_gate_enable_run_n`` (NAND2x2)
     - ``!enable_run``, to the enable inverter's three sequencer loads
     - (233.5, 109.8)
   * - ``eco_gate_keep_settings`` (NAND2x1)
     - ``!(enable && restart)``
     - (191.0, 141.3)
   * - ``eco_gate_no_bump`` (AND2x2)
     - ``!(retry || enable && restart)``, to the settings latch and
       ``RETRIES``
     - (190.8, 141.1)
   * - ``spare_0_ao22x1``
     - bit 4 of the read word ORed with the decode of index 0, the function
       of the read word's bit 30, which ``ID`` alone drives
     - (61.3, 140.0)

``enable_seen`` and the retry term keep the raw enable, and the
``RETRIES`` clear takes ``enable_run`` from the existing inverter behind the
new NAND2, so the next state of every register equals the patch's
(``!(retry || enable && restart)`` equals ``!(retry_run || enable &&
restart)``). The plan script compared all 2,351 registers' next states with
the synthesized patched RTL over 8,192 random patterns before the layout was
touched; the sign-off's ``equiv`` and ``rtl`` checks then proved them.
The legalizer placed the cells within 19 um of where the plan put them
(``eco_gate_no_bump`` moved farthest, from (206.8, 143.7) um), and 23 fill
cells changed, all within two rows of the new cells. The router rerouted the
18 touched nets and 38 untouched neighbours (56 nets), on M1 to M7; V7, M8,
V8 and M9 and every supply wire are unchanged. The neighbours are
``_00116_ _00150_ _00388_ _03148_ _04455_ _04456_ _04459_ _04476_ _05301_
_05323_ _05672_ _13339_``, lane 3's output bits ``eq_data3[44]``, ``[53]``
and ``[68]``, the scan chain's ``lane_chain_delay_net9919``, and ``net1593
net1602 net1748 net1758 net2418 net2427 net2747 net2757 net3193 net3341
net3529 net3746 net427 net5940 net631 net701 net821 net8248 net831 net8500
net8502 net8504``; the sign-off's output and scan-shift slack items passed
on them.

.. figure:: img/r19_change.png

   The changed region, from the register file (left) to the sequencer and
   channel 3, with the touched nets' wires only.

.. figure:: img/r19_sequencer.png

   The sequencer and channel 3.

Sign-off of the change
----------------------

``signoff run signoff/pjc_top_eco.toml --only logic,timing,layout`` on
attempt 4 (``fd5c6bc``'s flow) passed every check but ``frozen``, whose
first ``layers`` list named the layers the change uses; the check holds the
layers it names, so the list now names V7 to M9, and ``--only frozen`` then
passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       10 of 10 items passed
   figures: setup_slack_ns=0.037933 hold_slack_ns=0.012018 cell_area_um2=2724.2
   cells_added 6, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56

Setup and hold at sign-off equal release 1.2's (+37.9 and +12.0 ps), whose
worst paths the change does not touch. The whole sign-off of release 1.3 is
in run record r20.
