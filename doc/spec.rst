Oleron-PJC specification
========================

Oleron-PJC removes the sampling jitter of one 72 GS/s ADC of a 400G coherent
receiver. The ADC delivers 64 samples of 8 bits in every core cycle, as eight
lanes of eight samples, each lane on its own clock. A pilot tone at
``K_TONE/64`` of the sample rate sits above the signal band. Its phase drift is
the sampling jitter. The canceller measures that drift, turns it into a jitter
estimate in sample periods, and subtracts the estimate times the local
derivative from every sample. The corrected samples leave as eight words of
eight 10-bit samples to the equalizer, 64 samples in every core cycle, with no
stalls.

The block is built in two levels. The lane partition ``pjc_lane`` is hardened
and placed eight times (``u_lane0`` to ``u_lane7``) under the top level
``pjc_top``. The top holds the estimator, the deskew controller, the enable
sequencer, the delay-matching buffer with its eight SRAMs, the AXI4-Lite
register file and the clock, reset and test logic. Ports and registers are
given in :doc:`interface`.

Sample order and number formats
-------------------------------

Sample ``8k+p`` of a frame is position ``p`` of lane ``k``. In a lane word,
position ``p`` occupies bits ``[8p+7:8p]`` of ``adc_data`` and bits
``[10p+9:10p]`` of ``eq_data``. Frame ``f`` is the word that every lane
receives as its ``f``-th word, so the samples of consecutive frames form one
continuous stream ``s[64f + 8k + p]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample ``x``
     - 8 bits, two's complement, integer codes
   * - mixer coefficient
     - 10 bits, two's complement, scale 256
   * - partial sums ``ps_i``, ``ps_q``
     - 20 bits, two's complement, exact
   * - tone sum ``S``
     - 23 bits, exact
   * - lowpass state ``y1``, ``y2``
     - 24 bits
   * - phase ``phi``
     - 18 bits, one turn is ``2**18``
   * - unwrapped phase ``u``, tracking state ``p``, ``f``, error ``e``
     - 32 bits, modulo ``2**32``, one turn is ``2**18``
   * - jitter estimate ``est``
     - 12 bits, two's complement, LSB ``2**-11`` sample period
   * - derivative ``d``
     - 12 bits, two's complement, LSB 1/4 code per sample period
   * - corrected sample
     - 10 bits, two's complement, LSB 1/4 code

In the formulas below ``>>>`` is an arithmetic right shift (floor division by
a power of two), ``sat_n(v)`` limits ``v`` to the range of an ``n``-bit signed
number, and ``wrap_n(v)`` keeps the low ``n`` bits of ``v`` as a signed number.

Lane function
-------------

Elastic buffer
~~~~~~~~~~~~~~

The lane captures ``adc_data`` and ``adc_mark`` on ``rx_clk`` and writes each
word, with its marker bit, into a buffer of 32 words of 65 bits. The write
pointer is a 6-bit binary counter, sent to the core side in Gray code through a
two-flop synchronizer (``pjc_sync``). The core side reads one word in every
core cycle from a 6-bit read pointer that advances by exactly one per cycle.

The read pointer is loaded only by ``cfg_deskew_load``:

* The first load after ``cfg_clear`` (the start load) sets the read pointer to
  the synchronized write pointer minus ``EB_BASE`` (4). It waits until the
  write side is fresh after the clear (see below), and is then taken at this
  usual occupancy. The lane then counts as started, and its words are
  valid.
* Once the lane has started, every further load steps the running pointer
  back by the offset on ``cfg_deskew``: the next pointer is
  ``rptr + 1 - cfg_deskew`` instead of ``rptr + 1``. The write pointer is not
  sampled again. A load that comes while the start load waits is ignored.

A lane thus emits each word exactly once and in order, whatever the phase of
``rx_clk`` against ``core_clk``, except for the words that a step-back repeats
before lock. Apart from the start load, the clear handshake and the stop
watch (below), the synchronized pointers serve only the occupancy checks, one
on each side. The read pointer goes to the ``rx_clk`` side in Gray code
through its own ``pjc_sync``, so each lane has two Gray pointer buses. On the
core side, ``eb_status[1]`` (underflow) is high while ``wsync - rptr`` modulo
64 is below 1. On the write side, the overflow flag is high while
``wptr - rsync`` modulo 64 is above 28, and it reaches ``eb_status[0]``
through a ``pjc_sync``. Both, and ``mark_seen``, are low until the lane is
started.

Each clear is a handshake with the write side. One core cycle after the lane
registers ``cfg_clear``, it raises the clear level that goes to the ``rx_clk``
side through the enable and clear synchronizer. While the synchronized level is
high, the write pointer is held at 0 and the overflow flag low. The level stays
high, even if ``cfg_clear`` has fallen by then, until the synchronized write
pointer has read 0 in two successive core cycles, which shows that the write
side is flushing. After that it follows the registered ``cfg_clear`` and falls
one cycle after it. The write side counts as fresh once ``cfg_clear`` is low
and the synchronized write pointer has passed ``EB_BASE``, that is once the
write side has restarted and written more than 4 words. The start load waits
until the write side is fresh, and so never reads the first word after a
restart, which a capture register behind a closed ``rx_clk`` gate can still
hold from before. After ``core_rst_n`` the write side must restart in the same
way before it counts as fresh.

With ``rx_clk`` running, the write side is fresh on the 11th or 12th
``core_clk`` edge after ``cfg_clear`` falls, as the synchronizers resolve. The
lane starts on the second edge after the start load reaches it, or on the edge
after the write side is fresh if that is later. The sequencer's start load
reaches the lanes 17 edges after ``cfg_clear`` falls, so every lane starts on
the second edge after it. A write side whose ``rx_clk`` is stopped through the
whole clear cannot flush, so the clear level stays high until the clock
returns, even after ``CLEAR``, and the write side is flushed then. A write
side that stopped on a multiple of 64 words already reads 0, so its clear
completes at once, and it goes on from 0 when its clock returns. If the start
load has come by then, the lane starts by itself at the latest on the 17th
rising ``core_clk`` edge after the first rising edge of its ``rx_clk``, and
usually on the 16th. Its first ``mark_seen`` can be high two edges after the
start.

Until the lane takes its deskew step (the load that follows a successful
acquisition window, see "Deskew"), it also watches a fresh write side for a
stopped ``rx_clk``. A running ``rx_clk`` moves the synchronized write pointer
by one or two words in every core cycle, and the pointer can rest for one
cycle but never for two in a row. From the cycle in which the write side
becomes fresh, or after an enable without a clear from the pointer's first
move, four core cycles in which its low two bits do not change while
``cfg_enable`` is high count as a stop. The lane then sends the clear to
the write side again, held as above, and drops its start on the 9th
``core_clk`` edge after the last ``rx_clk`` edge. From the second edge after
it, ``mark_seen`` and ``eb_status`` stay low. When the write side is fresh
again, the lane takes its start by itself at the start load's occupancy, as
after a clock that was stopped through the clear. A lane that reads its buffer empty before its
start drops raises ``eb_status[1]`` for that one cycle, which sets its
underflow bit in ``ERRORS``, and the one or two words that it reads past the
writer leave with their marker bits. A stop shorter than four core cycles can
pass unseen. The lane then goes on with up to three fewer of the ``EB_BASE``
words ahead of its reader, and it does not underflow. After the deskew step
the lane no longer watches its write side, and the deskew controller's marker
checks take over (see "Known limitations").

The buffer depth holds the worst case. The writer leads the reader by the
synchronizer's latency (at most 3 core cycles), ``EB_BASE`` (4), the largest
deskew offset (18) and the phase wander (2), which is 27 words of the 32, with
one more for the word being written.

Tone mixer
~~~~~~~~~~

Every lane uses the coefficients of positions 0 to 7:
``ci_p = floor(256*cos(theta_p) + 0.5)`` and
``cq_p = floor(-256*sin(theta_p) + 0.5)`` with
``theta_p = 2*pi*K_TONE*p/64`` and ``K_TONE = 28``:

===  =====  =====
p    ci_p   cq_p
===  =====  =====
0    256    0
1    -237   -98
2    181    181
3    -98    -237
4    0      256
5    98     -237
6    -181   181
7    237    -98
===  =====  =====

``ps_i = sum(x_p * ci_p)`` and ``ps_q = sum(x_p * cq_p)`` over the eight
positions, exact in 20 bits. The partial sum of lane ``k`` carries the tone
rotated by ``exp(j*2*pi*K_TONE*k/8)``, which is ``(-1)**k`` for
``K_TONE = 28``. The top removes that rotation. ``K_TONE`` must stay even, so
that every rotation is a sign change or a swap of I and Q.

Correction filter
~~~~~~~~~~~~~~~~~

The filter works on the delayed word from the SRAM and on ``NB = (TAPS-1)/2``
neighbor samples on each side. Position ``-NB+j`` is sample ``8-NB+j`` of the
west neighbor (``nb_west_in`` bits ``[8j+7:8j]``) and position ``8+j`` is
sample ``j`` of the east neighbor (``nb_east_in`` bits ``[8j+7:8j]``). Lane 0's
west neighbor is lane 7 of the previous frame and lane 7's east neighbor is
lane 0 of the next frame, so the filter sees the continuous stream.

For each position ``p`` from 0 to 7:

* ``acc = sum over m = 1..NB of H_m * (x[p+m] - x[p-m])``
* ``d = sat_12((acc + 128) >>> 8)``
* ``prod = d * est``, or 0 when ``cfg_correct`` is low
* ``out = sat_10((x[p] * 8192 - prod + 1024) >>> 11)``

``H_m = floor(h_m * 1024 + 0.5)``, where ``h_m`` are the central-difference
coefficients of a first derivative of order ``2*NB``:

=====  ==============================
TAPS   H_1 .. H_NB
=====  ==============================
5      683, -85
7      768, -154, 17
9      819, -205, 39, -4
11     853, -244, 61, -10, 1
13     878, -274, 81, -18, 3, 0
=====  ==============================

At 13 taps the last coefficient rounds to zero, so 13 taps filter as 11 and
cost the same edge samples. ``TAPS`` is odd, from 5 to 13, and changes only
the size. A corrected sample equals ``4*x`` when ``cfg_correct`` is low.

Top function
------------

Partial-sum rotation and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``S_i = sum((-1)**k * ps_i_k)`` and ``S_q = sum((-1)**k * ps_q_k)`` over the
eight lanes, exact in 23 bits.

The sum is formed in two chains that run from the ends of the lane row towards
the centre. Each lane has its own stage (``u_step0`` to ``u_step7`` in the
estimator's ``u_sum``), which is placed beside the lane, so that only one
running sum of at most 22 bits for I and for Q crosses the strip between two
lanes. The stage at place ``n`` of its chain (0 to 3) holds its lane's
``ps_i`` and ``ps_q`` in ``n`` registers, the first of them in cycle 5, and
adds them with the lane's sign to the running sum of the same frame in cycle
``5 + n``. The first stage of each chain registers its lane directly. The
centre adds the two chains into ``S``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - West chain
     - East chain
   * - 5
     - ``u_step0`` registers ``+ps_0``
     - ``u_step7`` registers ``-ps_7``
   * - 6
     - ``u_step1`` adds ``-ps_1``
     - ``u_step6`` adds ``+ps_6``
   * - 7
     - ``u_step2`` adds ``+ps_2``
     - ``u_step5`` adds ``-ps_5``
   * - 8
     - ``u_step3`` adds ``-ps_3``
     - ``u_step4`` adds ``+ps_4``
   * - 9
     - ``S`` = west + east, registered at the centre
     -

Estimator loops
~~~~~~~~~~~~~~~

The estimator starts at the lock frame ``M`` (see deskew below). For frames
``n < M`` every loop state is zero. With ``s = LP_SHIFT`` (0 to 5):

* ``y1[n] = y1[n-1] + ((S[n] - y1[n-1]) >>> s)``, for I and Q
* ``y2[n] = y2[n-1] + ((y1[n] - y2[n-1]) >>> s)``, for I and Q

The phase ``phi[n]`` is the CORDIC angle of ``(y2_i[n], y2_q[n])``, computed
exactly as follows on 26-bit signed ``x``, ``y`` and an 18-bit angle ``z``.
Start with ``x = y2_i``, ``y = y2_q``, ``z = 0``. If ``x < 0``, negate both
and set ``z = 2**17``. Then for ``i`` from 0 to 15: if ``y >= 0``,
``x, y, z = x + (y >>> i), y - (x >>> i), z + A_i``, else
``x, y, z = x - (y >>> i), y + (x >>> i), z - A_i``, where both shifts use the
values from before the step. ``phi = wrap_18(z)``. ``A_i`` is
``floor(atan(2**-i) * 2**18 / (2*pi) + 0.5)``: 32768, 19344, 10221, 5188,
2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.

The unwrap and the second-order tracking loop follow, with ``KP`` and ``KI``
from the ``LOOP`` register and ``g(v, k) = 0`` for ``k = 0``, else
``v >>> k``. All arithmetic is modulo ``2**32``.

* At ``n = M``: ``u = phi`` (sign-extended), ``e = 0``, ``p = u``, ``f = 0``.
* For ``n > M``:

  - ``u[n] = u[n-1] + wrap_18(phi[n] - phi[n-1])``
  - ``e[n] = u[n] - p[n-1]``
  - ``p[n] = p[n-1] + f[n-1] + g(e[n], KP)``
  - ``f[n] = f[n-1] + g(e[n], KI)``

The residual phase ``e`` is the jitter. It is scaled to sample periods by
``64 / (2*pi*K_TONE)``, which in these units is a multiply by 1170 and a shift
by 16:

* ``est[n] = sat_12((clip_18(e[n]) * 1170 + 32768) >>> 16)`` for
  ``n >= M + SETTLE``, else 0.

``clip_18`` limits ``e`` to the 18-bit signed range first.

The hardware carries ``e`` and ``f`` in its loops instead of ``u`` and ``p``.
From the equations above, ``e[n+1] = e[n] - g(e[n], KP) - f[n-1] +
wrap_18(phi[n+1] - phi[n])``, which gives the same ``est`` in every frame and
keeps the 32-bit subtraction out of the loop. A new value of ``KP`` or ``KI``
applies from the first frame whose loop step follows the write. The exact frame
is not part of the interface, so tests change the gains only between runs of
the loops. The lowpass
sections, the unwrap accumulator and the two tracking accumulators are
single-cycle loops. Everything else is pipelined.

Delay matching
~~~~~~~~~~~~~~

Frame ``f`` is corrected with the estimate ``est[f + G + DM_TRIM]``, where
``G = 2 * (2**LP_SHIFT - 1)`` is the group delay of the two lowpass sections.
``est`` of a frame outside the estimator's run is 0. The eight SRAMs hold the
raw words for this. All eight share one write address, which advances every
cycle, and one read address, which trails it by ``DM_DELAY``:

``DM_DELAY = L_EST + G - L_DATA + DM_TRIM``

with ``L_EST = 29`` and ``L_DATA = 7`` from the schedule below. ``DM_TRIM`` is
signed, -16 to 15, so ``DM_DELAY`` spans 6 to 99. The hardware accepts 2 to
127, so the read and write addresses of one SRAM are never equal in a cycle,
and every value of the register is usable. The 128 entries hold the
requirements' worst case of 40 cycles of estimator latency, 64 of lowpass
delay and 16 of deskew.

Cycle schedule
~~~~~~~~~~~~~~

Cycle 0 is the core cycle in which frame ``w`` sits in a lane's buffer output
register. Every lane emits the same frame in the same cycle once deskew has
locked.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Estimator path
     - Data path
   * - 0
     - buffer output register
     - buffer output register
   * - 1
     - mixer products
     - ``dm_wdata`` output register, SRAM write address ``wa``
   * - 2, 3
     - mixer adder tree
     -
   * - 4
     - ``ps_i``, ``ps_q`` output registers
     -
   * - 5
     - ``ps`` input registers of the sum stages, lanes 0 and 7 enter their
       chains
     -
   * - 6 to 8
     - rotation and sum, one lane added to each chain per cycle
     -
   * - 9
     - ``S`` register, west chain plus east chain
     -
   * - 10, 11
     - ``y1``, then ``y2``
     -
   * - 12 to 20
     - CORDIC, pre-rotation and two iterations per stage; ``phi`` in 20
     -
   * - 21 to 25
     - unwrap (21), tracking loop and ``e`` (22), scaling (23 to 25, the
       estimator's ``est`` register in 25)
     -
   * - 26
     - top ``est`` output registers, one for lanes 0 to 3 and one for
       lanes 4 to 7
     -
   * - 27
     - ``est`` repeater register in the strip, at the lane pins
     -
   * - 28, 29
     - lane ``est`` input register, fan-out register; ``est[w]`` at the
       multiplier input in 29 (``L_EST``)
     -
   * - D+1 .. D+2
     -
     - SRAM read address ``wa - D`` (D+1), read data (D+2)
   * - D+3
     -
     - lane ``dm_rdata`` input register, ``nb_*_out``
   * - D+4
     -
     - neighbor input registers and the lane's own word, aligned
   * - D+5 .. D+7
     -
     - derivative: differences, coefficient products, sum and rounding
       (``L_DATA = 7``: ``d`` and ``x`` at the multiplier input)
   * - D+8, D+9
     -
     - 12 x 12 product in two stages
   * - D+10
     -
     - subtract, round, saturate; ``eq_data`` output register

Lane 7's east samples come from SRAM 0's read data of the next frame, which is
registered directly by lane 7 in cycle D+3 of its own frame. Lane 0's west
samples come from SRAM 7's read data of the previous frame through two top
registers. Every neighbor input register therefore holds its samples in cycle
D+4 of the lane's own frame, in all eight lanes.

Deskew
------

Markers arrive on every lane once in 256 frames, in the same frame of every
lane. The lanes' clocks can spread the markers over up to 16 ``rx_clk``
cycles, which the synchronizers can stretch to 18 core cycles. The deskew
controller sees ``mark_seen`` of all lanes, registered alike, and works in
rounds:

1. Acquire. A window of 19 cycles opens on the first ``mark_seen`` of any
   lane. Each lane's arrival ``c_k`` within the window is recorded. If every
   lane was seen, the controller pulses ``cfg_deskew_load`` with
   ``cfg_deskew_k = max(c) - c_k`` in the cycle after the window closes. If
   not, the enable sequence restarts from its clear state as a retry (see
   "Restart after an alignment error" below). Release 1.2 discards the round
   and waits for the next window instead. A lane that has not started
   delivers no marker, so a window that opens before the lane's write side is
   fresh, or while the lane has dropped its start after a stop of its
   ``rx_clk``, misses that lane.
2. Check. The next round must bring all eight markers in one cycle, exactly
   256 core cycles (one marker period) after the latest marker of the window.
   That marker frame is the lock frame ``M``: the estimator starts with it,
   and deskew counts as locked. A marker at any other distance, a round in
   which the lanes disagree, or 300 core cycles without a marker, counted from
   the latest marker of the window, fails the check. The controller then
   counts a retry and restarts the enable sequence from its clear state.

After lock the controller keeps checking every marker round. It sees each
marker in cycle 2 of the marker frame's schedule. A round in which the lanes
disagree, or which does not come exactly 256 cycles after the marker before
it, pulses ``align_error`` for one cycle, and so does a time-out. The
time-out pulse comes in the 301st core cycle after the last marker reached the
controller, and again every 300 cycles while no marker comes. Each pulse sets
``align_error`` in ``ERRORS``. From release 1.3 on, the first pulse after lock
also restarts the enable sequence from its clear state, and after a time-out
the sequencer enters ``CLEAR`` 304 cycles after the frame of the last marker
left the lane buffers. In release 1.2 the canceller keeps running, and
software decides whether to re-enable. Releases 1.2 and 1.3 accept any round
in which the lanes agree, whatever its distance from the last, and their check
waits for a marker without a time-out.

A lane whose ``rx_clk`` has stopped keeps reading its 32-word buffer, so a
marker word that is still in the buffer comes back every 32 cycles, off the
period. When every ``rx_clk`` stops, the replays of all lanes agree, and only
the period tells them from a real round. If the clocks stop while the buffers
still hold the word of the last marker, the first replay reaches the
controller 32 cycles after the last good round and pulses ``align_error`` in
the next cycle, so the sequencer enters ``CLEAR`` 36 cycles after the frame of
the last marker left the lane buffers. If they stop later, the time-out
restarts the sequence. A window still opens on replayed markers, and it then
either misses a lane or fails the check round.

The controller sees a slip only at the next marker round. The frames up to
that round (at most 256) still leave with ``eq_valid`` high and the slipped
lane out of step, and so do the stale words that a lane whose ``rx_clk`` has
stopped reads until the first replayed marker or the time-out.

Enable sequence
---------------

The enable sequencer runs on the ungated core clock. Its states are:

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Leaves when
   * - ``OFF``
     - gates closed, ``cfg_enable`` and ``cfg_clear`` low
     - ``CTRL.enable`` is 1
   * - ``CLEAR``
     - ``cfg_clear`` high, gates open; ``LP_SHIFT``, ``DM_TRIM`` and
       ``SETTLE`` are latched
     - after ``CLEAR_CYCLES`` (16); to ``OFF`` if ``CTRL.enable`` is 0, else
       to ``START``
   * - ``START``
     - ``cfg_enable`` high; after ``START_CYCLES`` (16) one start load
     - the start load has been sent
   * - ``ACQUIRE``, ``CHECK``
     - deskew rounds
     - lock, or a failed check (to ``CLEAR``), or from release 1.3 on an
       acquisition window without every lane's marker (to ``CLEAR``)
   * - ``SETTLE``
     - estimator running, ``est`` held at 0
     - frame ``M + SETTLE`` enters the estimator, 5 cycles after it leaves
       the lane buffers and before its estimate is done, or from release 1.3
       on ``align_error`` (to ``CLEAR``)
   * - ``RUN``
     - ``eq_valid`` high from frame ``M + SETTLE`` on
     - ``CTRL.enable`` is 0, or from release 1.3 on ``align_error`` (to
       ``CLEAR``)
   * - any
     - on ``CTRL.enable`` at 0: ``cfg_enable`` low at once, then ``CLEAR``
       and ``OFF``
     -

The clock gates open on ``cfg_enable`` or ``cfg_clear`` or their domain's
reset, so every clear and synchronous reset reaches the flops behind them.
``eq_valid`` falls two cycles after ``cfg_enable`` falls, and ``eq_data`` is 0
whenever ``eq_valid`` is low. Frames before ``M + SETTLE`` are never marked
valid. On a new enable or a restart, the first valid word is frame
``M + SETTLE`` of the new lock. The loop gains ``KP`` and ``KI`` can change
while running. ``LP_SHIFT``, ``DM_TRIM`` and ``SETTLE`` take effect at the
next enable, except that an enable written during the ``CLEAR`` of a disable
enters no ``CLEAR`` of its own and keeps the values that the disable latched.
Settings written between such a disable and enable wait for a later enable.

Restart after an alignment error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, the sequencer relocks by itself, and ``ID`` tells the
releases apart (:doc:`interface`, section "Register file"). Release 1.4 adds
the period check of the marker rounds (see "Deskew"), and the clear handshake
and the stop watch of the lane buffers (see "Elastic buffer"). It is a new
full-mask build of both levels, lane and top.

A lane that slips after lock corrupts every frame until the lanes are aligned
again, and after an ADC relink the markers return with a new spread that the
running canceller never takes. A line card reacts in milliseconds, so the
sequencer restarts the sequence without waiting for software. While
``CTRL.enable`` is 1, two events restart it:

* an ``align_error`` pulse while the sequencer is locked, that is in
  ``SETTLE`` or ``RUN``
* in ``ACQUIRE``, an acquisition window whose last cycle passes without the
  marker of every lane

A restart takes the same path as a disable, so the sequencer goes to
``CLEAR``, the deskew controller returns to its idle phase, and the lanes and
the estimator clear. It differs from a disable in three ways. The sequence
goes on to ``START`` when ``CLEAR`` ends, the settings latched at the enable
are kept (values written to ``LP``, ``TRIM`` and ``SETTLE`` since then wait
for the next enable), and ``RETRIES`` counts it as a retry, saturating at
0xFFFF. An alignment error also sets ``ERRORS.align_error`` as in release
1.2. A missed window sets no error bit.

The restart on a missed window covers a relock that falls while an ADC relink
has stopped ``rx_clk``. A lane whose write side is not yet fresh after the
clear does not start and delivers no marker, so a window opened by the other
lanes misses it, and the retry clears again. With every ``rx_clk`` stopped no
lane starts, no window opens, and the sequencer waits in ``ACQUIRE`` without
counting. When the clocks return, each lane starts by itself once its write
side is fresh (see "Elastic buffer"), without a new start load. A clock that
stops after the clear and before the deskew step holds the lane's start or
takes it back, and the lane starts once its clock returns, with the
exceptions given in "Known limitations". The lanes then lock without a
further retry if every lane has started before the first window opens and
their new spread fits the 19-cycle window. A window that opens while a lane
is still starting misses that lane and costs one more retry.

In the table below, cycle 0 is the core cycle in which ``align_error`` is high
or the acquisition window's last cycle. Edge ``n`` is the ``n``-th rising
``core_clk`` edge after the one that starts cycle 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Change
   * - 1
     - ``CLEAR`` (``STATUS.state`` 1), ``cfg_enable`` 0, ``cfg_clear`` 1 and
       ``locked`` 0. ``RETRIES`` one higher unless it is 0xFFFF, and
       ``ERRORS.align_error`` 1 after an alignment error.
   * - 3
     - every ``eq_valid<k>`` 0 and ``eq_data<k>`` 0
   * - 17
     - ``START`` (``STATUS.state`` 2), ``cfg_enable`` 1, ``cfg_clear`` 0
   * - 33
     - ``ACQUIRE`` (``STATUS.state`` 3), start load requested
   * - 34
     - start load at the lanes (``cfg_deskew_load``), ``DESKEW0`` and
       ``DESKEW1`` read 0, deskew controller acquiring
   * - 39
     - first edge at which a lane's marker can reach the deskew controller

From edge 1 on, the sequence is the one that an enable runs from ``CLEAR``,
without the latch. A failed check enters ``CLEAR`` in the same way, with
cycle 0 the cycle after the marker that fails it or the 301st cycle after the
last marker, and leaves ``ERRORS.align_error`` as it is. With every clock
running, every edge of the table is the same as in release 1.3.
The next acquisition window opens on the first marker that reaches the deskew
controller at edge 39 or later. When that window sees every lane, the next
round is checked, and ``eq_valid`` rises again with frame ``M + SETTLE`` of
the new lock. A disagreeing round can pulse ``align_error`` in cycle 1 as
well, but ``locked`` is 0 by then, so the round restarts the sequence once and
counts once. A lane whose markers stay outside the window makes every window a
retry, and ``RETRIES`` then keeps growing while ``STATUS.state`` never reaches
5 (``SETTLE``).

When every ``rx_clk`` stops while the canceller is locked, a replayed marker
or the time-out restarts the sequence (see "Deskew"), which runs through the
table to edge 34 as well, but the start load waits in every lane. ``STATUS``
then reads ``ACQUIRE`` with ``locked`` 0, ``DESKEW0`` and ``DESKEW1`` read 0,
``RETRIES`` is one higher, and ``ERRORS`` shows ``align_error`` and the
underflow bit of every lane, which the lanes set while they read past their
stopped writers. Once a lane's ``rx_clk`` returns, its marker can reach the
controller from the 20th ``core_clk`` edge after the clock's first rising
edge at the latest, and usually from the 19th.

Clocks that stop during the restart itself give the outcomes below, for a
restart on a missed window and a stop of 40 core cycles. The edges are those
of the table above. In all three cases the canceller locks on the same marker
round as without the stop, and ``RETRIES`` counts only the restart itself,
except that in the third case a marker among the words that the lane reads
past its writer can open a window that misses the other lanes, which costs one
more retry and a marker period.

.. list-table::
   :header-rows: 1

   * - Stop
     - Lanes
     - ``ERRORS`` at the lock
   * - every ``rx_clk`` after edge 24, when the write sides have restarted
       but are not yet fresh
     - The start load waits. The write sides go on from where they stopped,
       and the lanes start at edge 69, the 5th edge after the clocks return.
     - 0
   * - every ``rx_clk`` after edge 28, when the write sides are fresh
     - The stop watches clear the write sides again at edge 35, and the start
       load waits. The lanes start at edge 84, the 16th edge after the clocks
       return.
     - 0
   * - ``rx_clk3`` after edge 39, 5 cycles after the start load
     - Lane 3 drops its start at edge 47 and starts again at edge 95, the 16th
       edge after its clock returns.
     - 0x00000800, the underflow bit of lane 3

A restart can meet a disable, a reset or the step from ``SETTLE`` to ``RUN``
in cycle 0. The outcomes are given in :doc:`interface`, section "Shared
resources".

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 0.8889 ns
     - chip PLL
   * - ``axi_clk``
     - 1.7778 ns
     - ``core_clk`` divided by two in the chip, edge-aligned
   * - ``rx_clk0`` .. ``rx_clk7``
     - 0.8889 ns nominal, high for 45 to 55% of the period
     - asynchronous to ``core_clk`` and to each other
   * - ``scan_clk``
     - 10 ns
     - scan shift only

``core_clk``, ``axi_clk`` and each lane's ``rx_clk`` pass a clock mux
(``pjc_clock_mux``), which selects ``scan_clk`` when ``scan_mode`` is 1. The
``core_clk`` and ``axi_clk`` muxes stand at the top. The ``rx_clk`` mux stands
in the lane, so a lane's ``core_clk`` pin receives the top's muxed clock. Each
gated tree has a root clock gate (``pjc_clock_gate``), whose test enable is
``scan_mode``: the lane's core tree, the lane's ``rx_clk`` tree, the estimator
and the SRAM clocks. The register file and the enable sequencer run on
ungated clocks, and so do each lane's port control registers, its clear
handshake, its stop watch and the synchronizer of its write pointer.

``core_clk`` reaches every flop at most 600 ps after the block pin, root
clock gates included, so that the chip can balance the equalizer's tree to it.
Its skew is at most 100 ps over all flops of the block and at most 80 ps over
the flops of one lane. Each ``rx_clk`` reaches its lane's flops at most 250 ps
after the lane pin, with at most 80 ps of skew over the ADC capture flops.
How the 600 ps divide between the top's tree up to the lane pins and the lane's
own tree is not specified. The split as built is given in :doc:`floorplan`,
section "Clock trees", and ``make check-clocks-top`` prints it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rx_clk``
     - ``core_clk``
     - Gray write pointer through ``pjc_sync``; buffer words are read only
       behind it
   * - ``core_clk``
     - ``rx_clk``
     - Gray read pointer, ``cfg_enable``, the clear level and the started
       flag through ``pjc_sync``
   * - ``rx_clk``
     - ``core_clk``
     - overflow flag through ``pjc_sync``
   * - ``axi_clk``
     - ``core_clk``
     - synchronous, timed at one core period
   * - ``core_rst_n``, ``axi_rst_n``
     - every domain they reset
     - ``pjc_reset_sync``

The clear handshake and the stop watch add no crossing. They send the clear
level through the synchronizer that also carries ``cfg_enable``, and they read
the write pointer from its Gray synchronizer.

Resets
------

``core_rst_n`` resets the core domain of the top and, through the lanes' own
synchronizers, each lane's core and ``rx_clk`` domains. ``axi_rst_n`` resets
only the register file, whose reset values disable the canceller. Each reset is
asserted asynchronously and released by ``pjc_reset_sync`` in its domain.
Behind each synchronizer, two plain flops on the domain's ungated clock delay
the reset once more. All synchronous resets and gate enables use the second
flop, so that even the assertion reaches the logic on a clock edge. Only the
synchronizers' own flops have an asynchronous reset, and they stay out of the
scan chains.

The logic behind a synchronizer therefore leaves reset on the fourth rising
edge of its clock after the reset pin rises, and takes its first transfer on
the fifth. From then on a lane behaves exactly as a cleared lane with
``cfg_enable`` low. A lane takes ``cfg_deskew_load`` only once it has seen
``cfg_enable`` on an earlier edge, and ignores it while ``cfg_clear`` is high
and in the cycle after it falls. A start load that comes before the write side
of the elastic buffer is fresh waits for it (see "Elastic buffer").

A clear also resets the write side of each elastic buffer as ``core_rst_n``
does. The write pointer returns to 0 and the overflow flag falls on the
``rx_clk`` edges that see the synchronized clear level, so a cleared lane
holds the same state in both clock domains as a lane after ``core_rst_n``,
whatever its last run left. The start load depends on this. It waits for the
write side to restart, so the lane starts on words written since the clear,
and a lane whose ``rx_clk`` was stopped through the clear starts only once
the clock has returned and flushed the write side. After ``core_rst_n`` the
write side needs no handshake, because the reset itself restarts it, which
needs every ``rx_clk`` to run during the minimum assertion below, and it
counts as fresh once it has written more than 4 words.

Datapath flops have no reset and are flushed by valid bits. The loop
accumulators clear on reset and on every enable.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``axi_rst_n``
     - registers return to their reset values, so ``CTRL.enable`` falls and
       the sequencer disables the canceller. AXI4-Lite accepts no transfer
       while it is asserted and in the 4 ``axi_clk`` cycles after release.
   * - ``core_rst_n``
     - the sequencer returns to ``OFF``, ``eq_valid`` falls, lanes and
       estimator clear. The register file keeps its values, so with
       ``CTRL.enable`` at 1 the canceller restarts after release.

The minimum assertion is 16 ``core_clk`` cycles for ``core_rst_n`` (four
cycles of each ``rx_clk`` for its synchronizer and plain flops, with margin)
and 8 ``axi_clk`` cycles for ``axi_rst_n``. Both can be asserted together or
alone, at any time.

Test
----

In ``scan_shift`` (``scan_mode = 1``, ``scan_en = 1``) every clock root
selects ``scan_clk``. Each lane has four chains: ``scan_in[0]`` and
``scan_in[1]`` on its core tree, ``scan_in[2]`` and ``scan_in[3]`` on its
``rx_clk`` tree. The top has 35 chains: ``scan_in[4k+j]`` is chain ``j`` of
lane ``k``, ``scan_in[32]`` and ``scan_in[33]`` are the top's core tree and
``scan_in[34]`` its ``axi_clk`` tree. Chains are stitched after placement and
never mix trees.

Floorplan
---------

The eight lanes sit in one row along the south edge, lane 0 at the west, all
in orientation R0. Each lane has a 12 um channel on its west side, in which
its SRAM stands mirrored so that its pins face the lane. The north strip holds
the estimator at the centre, the deskew controller and delay-matching control
beside it, and the register file at the west end. ADC pins are on the south
edge under their lane, corrected samples leave on the north edge over it, and
clocks, resets, test and AXI4-Lite pins are on the west edge. The scan ports
of each lane's four chains (``scan_in[4k+j]``, ``scan_out[4k+j]``) stand on the
north edge above the lane's own scan pins, at its west corner between the
equalizer groups, and the top's three chains keep their ports on the west
edge. The lanes route
to M6 with their supply pins on M6, the top to M7 with its grid on M7 to M9.
The outline is the lane row with its channels and margins plus the top's own
cells at 52% starting utilization, at most 67,500 um2. The built die is
larger, because its strip must carry the wires along the row
(:doc:`floorplan`, section "Sizes").

The starting utilization of a level is the area of its synthesized cells,
flops counted as their scan twins and spare cells included, over the rows that
the floorplan opens to its logic, which are every row where the global placer
may put a cell. Rows under a placement blockage (at the top the channels and
the east margin) are kept for repair buffers, spare cells and fill, and are
not logic rows. ``make
check-utilization`` measures both levels so, against 58% for the lane and 52%
for the top, each within 2 points. The sizes are derived in :doc:`floorplan`,
with the lane's port budgets in its section "Lane port budgets".

Each level carries spare cells for metal-only changes, about 1% of its cells,
in groups of a NAND, a NOR, an inverter, a buffer, an AND-OR (which serves as
a multiplexer) and a flop, with every input tied low by the group's own tie
cell. :doc:`floorplan` gives their count and places.

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit ``935d283``, which set ``TAPS`` to 13.
A later change to the RTL needs a reason from a sign-off report, a design
review or a failing test, and its commit message must name that reason.
Coverage of at least 90% of lines and branches at each level runs in
continuous integration from the freeze on, with the mutant checks.

One change has been made since the freeze. At the outline's strip of about
8 um, the placed top could not route the 160 partial-sum bits that crossed
each cut of the strip to the estimator at the centre (run record r07, first
attempt). The tone sum is therefore chained lane by lane from both ends, and
the estimate leaves the centre through one register for each half of the row.
That adds two cycles to ``L_EST`` (29) and 430 flops, and leaves every value
as it was.

The later changes leave ``rtl/`` as it is and stand as patches that are
applied to a copy of it: the sequencer's restart of release 1.3, and the
marker rounds, the clear handshake and the stop watch of release 1.4, each
with its reason in "Restart after an alignment error". Neither adds a cycle
to ``L_EST`` or ``L_DATA``.

Known limitations
-----------------

The reference model shows three properties of the estimator that you should
know when you choose the loop gains. They follow from the algorithm as
specified, not from the implementation. The last item but one is a cost of
the derivative at 13 taps.

* The tracking loop removes jitter below its bandwidth together with the
  tone's frequency offset. With the reset gains (``KP`` 4, ``KI`` 10) the
  bandwidth is about 10 MHz, so jitter at 2 MHz is left uncorrected. Of the
  RMS jitter at 20 MHz, about 45% is removed with ``LP_SHIFT`` 2 (the
  workload case's setting) and about 25% with the reset value 3. Both figures
  compare, in the reference model, the RMS of the per-frame jitter with the
  RMS of that jitter less its delay-matched estimate, for 20 MHz jitter of
  0.06 and 0.1 sample periods without a tone offset. The model check
  ``test_jitter_removed_at_20_mhz`` reads 44% and 24 to 25%. On the workload
  case the RMS error against the unjittered signal falls from 4.51 to 3.71
  codes.
* ``g(e, KI)`` rounds toward minus infinity, so the frequency term does not
  move while ``0 <= e < 2**KI``. A tone offset then leaves a constant residual
  of a few hundred phase units, an offset of 4 to 14 LSB in ``est`` at the
  reset gains, growing with ``KI``.
* At 13 taps the sixth derivative coefficient rounds to 0, so the outermost
  neighbor sample on each side (``nb_west_in[7:0]`` and ``nb_east_in[47:40]``)
  reaches lane pins that drive nothing. The top still carries them: 8 of the
  48 bits of each wrap register (16 flops), 16 of the 96 wrap wires across the
  die, and 112 of the 672 neighbor wires across the channels. They are kept in
  this release, because the interface fixes the width.
* Zero lag between ``est[f + G + DM_TRIM]`` and the true jitter of frame
  ``f`` holds for jitter well inside both the lowpass and the loop bandwidth.
  The model's check of the delay matching therefore turns the loop off and
  uses jitter below 1 MHz.

The stop watch of the elastic buffer (see "Elastic buffer") does not cover
two cases:

* After the deskew step a lane no longer watches its write side. A stop whose
  length is a multiple of 32 cycles then passes the marker checks, because the
  reader meets the same buffer slots again when the clock returns. The stale
  words that the lane reads during the stop leave with ``eq_valid`` high, and
  only the lane's bits in ``ERRORS`` show the stop.
* A write side that stops after it has restarted from a clear but before it
  is fresh is not watched. When its clock returns it goes on from where it
  stopped, so the lane takes its start on a pointer whose first words, up to
  three, were written before the stop. The occupancy at the start is still
  ``EB_BASE``.
