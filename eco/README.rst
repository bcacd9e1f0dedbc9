Patches
=======

The frozen sources in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` stay
as they are. Every later change to them is a patch in this folder, and ``make
eco-sources`` applies all of them in name order to a copy under
``build/eco/src``. Both levels are synthesized, laid out, simulated and signed
off from that copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Change
   * - ``rtl.patch``
     - 1.3
     - ``restart = (locked && align_error) || acquire_miss`` in the
       sequencer, read as ``enable && !restart`` by every next-state input
       but ``enable_seen``; the settings latch and the ``RETRIES`` increment
       take ``enable && restart`` as a retry; the deskew controller gives
       ``acquire_miss = window_last && !all_seen``
   * - ``rtl_relock.patch``
     - 1.4
     - the deskew controller takes a marker round only one marker period
       (256 cycles) after the latest marker and fails the check after 300
       cycles without one; each lane holds the clear sent to its write side
       until the write pointer reads 0 twice, holds the start load until the
       write side has written ``EB_BASE`` words after the clear, and until
       its deskew step takes the start back and clears again when the write
       pointer stops for four cycles; ``ID`` is 0x504A4302
   * - ``tb.patch``
     - 1.3
     - the top bench's runs of release 1.3
   * - ``tb_relock.patch``
     - 1.4
     - the top bench's cases of release 1.4 and its ``ID``
   * - ``tb_relock_lane.patch``
     - 1.4
     - the lane bench's cases of the clear handshake and the held start load
   * - ``tb_reset_x.patch``, ``tb_reset_x_relock.patch``
     - 1.3, 1.4
     - the four-state reset check's ``ID`` value
   * - ``tb_split.patch``
     - 1.4
     - the top bench starts each run as a process of its own once the case
       is loaded, instead of calling every run from one process; the
       simulator's compiler then gets one function for each run instead of
       one function for all, and every run prints the same log as before
   * - ``tb_two_clears.patch``
     - 1.4
     - two cases at the end of the top bench's ``deskew`` run that meet the
       clear handshake in ``RELEASE``: lane 7 stopped across a retry, and
       lane 4 given one ``rx_clk`` edge in a ``CLEAR``

The sections of :doc:`../tb/README` give what each bench case drives and
checks. The reference model and its cases need no patch: a relock is a new
lock with the settings of the enable, and the expected words depend only on
the frames from one before the lock on.

Release 1.3 was a change on release 1.2's routed top, made by
``flow/eco.mk``, ``tools/eco.mk``, ``flow/eco/``, ``scripts/eco_plan.py``,
``designs/pjc_top_eco.json`` and ``signoff/pjc_top_eco.toml``. Release 1.4 is
a new build of both levels, so those files are no longer part of the build or
of CI. They run as they stand at commit ``1e4801a``, whose ``make signoff``
rebuilds release 1.2 and release 1.3's change on it.
