Oleron-PJC interface
====================

This page gives everything that is seen at the ports of ``pjc_top`` and
``pjc_lane`` and in the registers. The function behind it is in :doc:`spec`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - register clock, ``core_clk`` divided by two, edge-aligned
   * - ``rx_clk0`` .. ``rx_clk7``
     - in
     - 1
     -
     - west
     - lane clocks from the ADC, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core and lane reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - register file reset, active low
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, ``scan_clk``
     - west
     - test mode select, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - ``scan_clk``
     - north (bits 0 to 31, above lane ``k`` for bits ``4k`` to ``4k+3``), west (bits 32 to 34)
     - scan chains; ``scan_out`` is low in functional mode
   * - ``adc_data0`` .. ``adc_data7``
     - in
     - 64
     - ``rx_clk<k>``
     - south
     - eight samples of lane ``k``
   * - ``adc_mark0`` .. ``adc_mark7``
     - in
     - 1
     - ``rx_clk<k>``
     - south
     - frame marker, one frame in 256
   * - ``eq_data0`` .. ``eq_data7``
     - out
     - 80
     - ``core_clk``
     - north
     - eight corrected samples of lane ``k``
   * - ``eq_valid0`` .. ``eq_valid7``
     - out
     - 1
     - ``core_clk``
     - north
     - ``eq_data<k>`` is valid

The ADC inputs are captured on ``rx_clk<k>`` with 150 ps minimum and 420 ps
maximum input delay against ``rx_clk<k>`` at lane ``k``'s clock pin. The
outputs to the equalizer have 400 ps of output delay against ``core_clk``. The
AXI4-Lite port has 800 ps of input and output delay against ``axi_clk``.

Equalizer output
~~~~~~~~~~~~~~~~

All eight ``eq_valid<k>`` are equal in every cycle. Once high, they stay high
in every cycle until the canceller is disabled or reset, or from release 1.3
on restarts after an alignment error. While they are low, every
``eq_data<k>`` is 0. Within one run of valid cycles, each cycle carries the
next frame, in order, with none skipped or repeated. After a restart the first valid frame
is frame ``M + SETTLE`` of the new lock, and the frames before it are not
delivered.

Register file
-------------

The register file is an AXI4-Lite slave on ``axi_clk``. It accepts one write
and one read at a time. A write needs both ``s_axi_awvalid`` and
``s_axi_wvalid``, and takes them in the same cycle, the cycle after the first
one in which both are high and no write response is pending. ``s_axi_awready``
and ``s_axi_wready`` rise together in that cycle, for that cycle only. The
response follows in the next cycle, and the next write is taken only after
``s_axi_bready``. A read is taken when ``s_axi_arvalid`` is high and no read
response is pending, and its data follows in the next cycle. Write strobes
select bytes. An address outside the map answers ``SLVERR`` (``2'b10``), reads
0, and changes nothing. A write to a read-only register answers ``OKAY`` and
changes nothing. Address bits ``[1:0]`` are ignored.

When a read and a write of the same register are taken in the same cycle, the
read returns the value before the write. When a write of 1 clears a sticky
bit in the same cycle that its event recurs, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504A4302
     - [3:0] base revision, [7:4] metal revision, [31:8] 0x504A43
       (``PJC`` in ASCII)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000002
     - [0] ``enable``, [1] ``correct``
   * - 0x008
     - ``LP``
     - RW
     - 0x00000003
     - [2:0] ``lp_shift``, 0 to 5; 6 and 7 act as 5
   * - 0x00C
     - ``LOOP``
     - RW
     - 0x00000A04
     - [4:0] ``kp``, [12:8] ``ki``; 0 turns a term off
   * - 0x010
     - ``TRIM``
     - RW
     - 0x00000000
     - [4:0] ``dm_trim``, signed
   * - 0x014
     - ``SETTLE``
     - RW
     - 0x00000200
     - [15:0] frames from lock to the first valid frame
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [2:0] sequencer state (0 ``OFF``, 1 ``CLEAR``, 2 ``START``,
       3 ``ACQUIRE``, 4 ``CHECK``, 5 ``SETTLE``, 6 ``RUN``), [3] locked,
       [4] ``eq_valid``, [14:8] ``DM_DELAY`` in use
   * - 0x01C
     - ``ERRORS``
     - W1C
     - 0
     - [7:0] buffer overflow of lane 0 to 7, [15:8] underflow,
       [16] ``align_error``
   * - 0x020
     - ``DESKEW0``
     - RO
     - 0
     - offsets of lanes 0 to 3, 5 bits each at [4:0], [12:8], [20:16],
       [28:24]
   * - 0x024
     - ``DESKEW1``
     - RO
     - 0
     - offsets of lanes 4 to 7, same layout
   * - 0x028
     - ``RETRIES``
     - RO
     - 0
     - [15:0] retries since the last enable, saturating at 0xFFFF

``ID`` reads 0x504A4302 in release 1.4, 0x504A4311 in release 1.3 and
0x504A4301 in release 1.2, so you can tell the releases apart by its base and
metal revisions. ``CTRL.correct`` can change at any time and takes effect on
the next frame to reach the multipliers. ``LOOP`` can change at any time.
``LP``, ``TRIM`` and ``SETTLE`` are latched when an enable or a disable enters
``CLEAR``. A retry keeps the values latched at the enable. ``DESKEW0`` and
``DESKEW1`` hold the offsets of the last load, which read 0 from the start
load of each enable or retry until the next acquisition.

``RETRIES`` counts every retry. In release 1.2 a retry is a failed deskew
check. From release 1.3 on it also counts each restart after an alignment
error, which is either an ``align_error`` pulse in ``SETTLE`` or ``RUN`` or an
acquisition window that closes without every lane's marker. ``RETRIES`` clears
when ``CTRL.enable`` changes from 0 to 1 and on the register reset, and a core
reset leaves it as it is.

Configuration writes reach the core domain without a synchronizer, because
``axi_clk`` is ``core_clk`` divided by two. A write acts in the core domain
from the core cycle that begins at the ``axi_clk`` edge that ends its
handshake. A write of ``CTRL.enable`` while the sequencer is in ``CLEAR``
takes effect when ``CLEAR`` ends.

Restart after an alignment error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on the canceller relocks by itself, so you need not disable
and enable it again when ``ERRORS.align_error`` is set. Release 1.2 keeps
running after an alignment error until you do.

During a restart, ``STATUS.state`` steps through ``CLEAR`` (1) and ``START``
(2) for 16 cycles each, then ``ACQUIRE`` (3), ``CHECK`` (4), ``SETTLE`` (5)
and ``RUN`` (6) as after an enable. ``STATUS.locked`` is 0 from the first
``CLEAR`` cycle until the new lock. ``STATUS.eq_valid`` falls two cycles
later and rises again with frame ``M + SETTLE`` of the new lock.
``STATUS.DM_DELAY`` does not change, because the restart keeps the settings
of the enable. ``ERRORS.align_error`` is set after an alignment error and
stays set until you clear it, while a missed acquisition window sets no bit.
``RETRIES`` is one higher for each restart. The edge at which each of these
changes is given in :doc:`spec`, section "Restart after an alignment error".

A relock can fall while the ADC has stopped ``rx_clk``. With every lane's
clock stopped, ``STATUS.state`` stays at ``ACQUIRE`` (3) and ``RETRIES`` does
not change until the clocks return. Each lane then starts by itself, and the
canceller locks without a further write. A lane whose clock stays stopped
while the others run makes every acquisition window a retry, so ``RETRIES``
grows by one about every marker period (256 cycles) until its clock returns.
A lane whose clock stops during the restart, before the lanes are aligned,
holds its start or takes it back and starts again once the clock returns, so
the canceller still locks without a further write. If that lane had started
and read its buffer empty first, ``ERRORS`` shows its underflow bit. The
cases that this does not cover are given in :doc:`spec`, section "Known
limitations".

Lane ports
----------

Every core-domain port of ``pjc_lane`` is registered inside the lane.
``NBW = 8*(TAPS-1)/2``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - the top's muxed core clock
   * - ``rx_clk``
     - in
     - 1
     - south
     - ADC lane clock
   * - ``scan_clk``
     - in
     - 1
     - north
     - scan clock, for the lane's ``rx_clk`` mux
   * - ``core_rst_n``
     - in
     - 1
     - north
     - asynchronous reset, active low
   * - ``adc_data``, ``adc_mark``
     - in
     - 64, 1
     - south
     - ADC word and marker, on ``rx_clk``
   * - ``eq_data``, ``eq_valid``
     - out
     - 80, 1
     - north
     - corrected word
   * - ``dm_wdata``
     - out
     - 64
     - west
     - buffer output word to the SRAM, cycle 1
   * - ``dm_rdata``, ``dm_valid``
     - in
     - 64, 1
     - west
     - SRAM read data (cycle D+2) and its valid bit from the top
   * - ``nb_west_out``, ``nb_east_out``
     - out
     - NBW
     - west, east
     - lowest and highest NB samples of the registered SRAM word
   * - ``nb_west_in``, ``nb_east_in``
     - in
     - NBW
     - west, east
     - neighbors' edge samples
   * - ``ps_i``, ``ps_q``
     - out
     - 20
     - north
     - partial sums, cycle 4
   * - ``mark_seen``
     - out
     - 1
     - north
     - marker of the buffer output word, cycle 1
   * - ``eb_status``
     - out
     - 2
     - north
     - [0] write-side occupancy above 28, [1] read-side occupancy below 1
   * - ``est``
     - in
     - 12
     - north
     - jitter estimate
   * - ``cfg_enable``
     - in
     - 1
     - north
     - run; opens the lane's clock gates, ``eq_valid`` falls two cycles after
       it. The lane registers it on one ``core_clk`` edge, and its gated core
       tree acts on it from the next edge.
   * - ``cfg_clear``
     - in
     - 1
     - north
     - clears pointers, valid bits and the started flag; opens the gates.
       The lane registers it on one ``core_clk`` edge, and its gated core
       tree acts on it from the next edge. Each clear also flushes the write
       side of the buffer through a handshake, which completes once
       ``rx_clk`` runs, even after ``cfg_clear`` has fallen.
   * - ``cfg_correct``
     - in
     - 1
     - north
     - apply the correction; ``eq_data`` carries the correction as
       ``cfg_correct`` was 5 cycles earlier
   * - ``cfg_deskew``, ``cfg_deskew_load``
     - in
     - 5, 1
     - north
     - start load or step-back of the read pointer. The start load waits
       until the write side has restarted from the last clear and written
       more than 4 words, and every load before the lane has started counts
       as its start load, whatever ``cfg_deskew`` holds. Until the step-back
       that follows acquisition, a stopped ``rx_clk`` takes the start back,
       and the lane takes it again by itself once the write side has
       restarted.
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - north
     - test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - chains 0 and 1 on the core tree, 2 and 3 on the ``rx_clk`` tree

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - register
     - AXI read and write in one cycle
     - the read returns the old value
   * - ``ERRORS`` bit
     - clear and new event in one cycle
     - the bit stays set
   * - SRAM
     - read and write in one cycle
     - the addresses differ by ``DM_DELAY``, at least 2, never equal
   * - ``CTRL.enable``
     - write while enabled or during ``CLEAR``
     - 0 disables at once; 1 during ``CLEAR`` restarts after it, with the
       settings that the disable latched
   * - ``LP``, ``TRIM``, ``SETTLE``
     - write while enabled
     - stored, used from the next enable
   * - deskew
     - a marker during a step-back load
     - the load applies first; the marker counts in the next round
   * - read pointer
     - start load and step-back in one cycle
     - cannot happen: every load before the lane has started counts as its
       start load, held or not, and a step-back needs a started lane
   * - write side of a lane's buffer
     - a clear while the lane's ``rx_clk`` is stopped
     - the clear to the write side stays high until the write side is seen
       flushing. The write side is flushed when its clock returns, even after
       ``CLEAR``, and the lane does not start before that.
   * - read pointer
     - a started lane whose ``rx_clk`` stops before the step-back that
       follows acquisition
     - the lane drops its start and flushes the write side again. It takes
       its start by itself once the write side has restarted, at the start
       load's occupancy.
   * - sequencer
     - a restart and ``CTRL.enable`` at 0 in one core cycle
     - the disable wins as in release 1.2: ``CLEAR`` with the settings
       latched, ``RETRIES`` unchanged, then ``OFF``. ``ERRORS.align_error``
       is set after an alignment error. A disable one core cycle before the
       restart has the same outcome.
   * - sequencer
     - a restart and the core reset in one core cycle
     - the reset wins: ``OFF``, with ``cfg_enable``, ``cfg_clear`` and
       ``locked`` low. ``RETRIES`` still counts the restart and
       ``ERRORS.align_error`` is set, because the core reset leaves the
       register file alone. With ``CTRL.enable`` at 1 the canceller starts
       from ``OFF`` after the reset and latches the settings again.
   * - sequencer
     - a restart and the register reset in one core cycle
     - ``RETRIES`` and ``ERRORS`` stay 0. The sequencer enters ``CLEAR``
       without latching the settings and goes to ``OFF`` when ``CLEAR`` ends,
       because ``CTRL.enable`` falls with the register reset.
   * - sequencer
     - ``align_error`` and the step from ``SETTLE`` to ``RUN`` in one core
       cycle
     - the restart wins, and ``eq_valid`` does not rise for that lock
   * - sequencer
     - two ``align_error`` pulses from one marker round
     - one restart, counted once, because ``locked`` is 0 at the second
