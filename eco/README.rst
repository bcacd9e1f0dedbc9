Release 1.3 patches
===================

Release 1.3 makes the sequencer restart by itself after an alignment error or
a missed acquisition window, and reads 0x504A4311 in ``ID``
(:doc:`../doc/spec`, section "Restart after an alignment error"). Release
1.2's sources stay as they are, so ``make`` still rebuilds release 1.2's
layouts. The change lives in the patches of this folder, which ``make
eco-sources`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and
``tests/cases`` under ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``restart = (locked && align_error) || acquire_miss`` in the
       sequencer, read as ``enable && !restart`` by every next-state input
       but ``enable_seen``; the settings latch and the ``RETRIES`` increment
       take ``enable && restart`` as a retry; the deskew controller gives
       ``acquire_miss = window_last && !all_seen``; ``ID`` is 0x504A4311
   * - ``tb.patch``
     - the bench's runs of release 1.3 (:doc:`../tb/README`)
   * - ``tb_reset_x.patch``
     - the four-state reset check's ``ID`` value, 0x504A4311
       (``tests/reset_x_check.sh`` with ``CONFIG=signoff/pjc_top_eco.toml``
       and ``BENCH=build/eco/src/tb``, which CI runs)

The reference model and its cases need no patch: a relock is a new lock with
the settings of the enable, and the expected words depend only on the frames
from one before the lock on (:doc:`../tb/README`).

The RTL patch writes the same logic at the same registers as the layout's
change, so that the register-by-register equivalence holds from every start
state. The patched RTL is synthesized alone as the equivalence reference
(``make eco-synth``), and ``scripts/eco_plan.py`` checks every register's next
state of the changed netlist against it before the layout is touched.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-sources``
     - the patched copy under ``build/eco/src``
   * - ``make eco-synth``
     - the synthesized patched RTL, ``build/pjc_top_eco/synth/pjc_top.v``
   * - ``make eco-plan``
     - the nets and cells of the change, ``build/pjc_top_eco/plan.tcl``
   * - ``make eco-route``
     - the change on release 1.2's final top, ``build/pjc_top_eco/6_final.*``
   * - ``make eco-gds``
     - its GDS
   * - ``make eco-signoff``
     - the whole sign-off of the changed top (``signoff/pjc_top_eco.toml``)
   * - ``make eco-flat-timing``, ``make eco-checks``
     - flat timing across the hierarchy and the project's checks on it
   * - ``make eco-images``
     - pictures of the change with its nets

``ECO_CELLS=spares`` repeats the metal-only attempt, in which the spares
carry the whole change (run record r19).
