r04: lane clock trees, routing and the whole sign-off run
=========================================================

The lane was taken from placement to GDS at 13 taps (commit ``b2ea55e``) and
signed off with ``signoff run signoff/pjc_lane.toml``.

Clock trees
-----------

The first tree (at 9 taps) missed setup by 19.5 ps and hold by 248 ps at the
fast corner. The rx scan ports were timed against the ideal clock, and the
tree builder had put three buffers between ``rx_clk`` and its mux. Timing
the ports from the mean arrival and removing those buffers cut the rx
insertion from 242 to 191 ps. A tree built net by net stacked the trees
(core 160 to 365 ps), so the stage builds one tree per clock. Sign-off then
found scan-shift hold misses and 72 ports without a buffer, so repair now runs
in both modes at both corners and every data and clock pin gets a buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 4_1 clock tree
     - +25.6
     - -22.1
     -
     -
     - 19,831
     - 3,428.5
   * - 4_2 repair
     - +35.6
     - +10.1
     -
     -
     - 20,957
     - 3,535.1
   * - 5_1 global route
     - +24.5
     - +10.0
     - 0
     -
     - 21,260
     - 3,558.5
   * - 6_final
     - +27.9 (sign-off +35.5)
     - +9.5 (sign-off +10.0)
     - 0
     - 0
     - 21,260
     - 3,558.5

Clock insertion from the lane pin at SS is 179 to 191 ps for ``core_clk``
(budget 240 ps, 11.7 ps spread) and 204 to 218 ps for ``rx_clk`` (limit
250 ps), with 6.5 ps of skew at the ADC capture flops. The Gray buses measure
150 ps (write) and 127 ps (read) from launch to the first synchronizer flop,
with 16 and 11 ps of bit spread, at SS on the routed lane
(``make check-gray-lane``). About 1,450 cells (7%) are hold buffers, mostly for
scan shift and the ADC inputs. SLVT cells are 2.6% of the lane.

Sign-off
--------

The first whole run passed every layout, timing and netlist check and failed
three that need configuration: 16 unread neighbor inputs (``structure``),
2,100 crossings without an entry (``crossings``) and no row in
``runs/signoff.csv`` (``record``). The configuration now lists the
synchronizers, the reset scheme, the qualified buffer words and the unread
bits, and a run with ``--record`` writes the row.

The whole run with these entries (commit ``b2ea55e`` and the configuration
of this record) gave a pass at every check:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: synth_cells=18343 cell_area_um2=3558.5 power_mw=18.047
           setup_slack_ns=0.035465 hold_slack_ns=0.010036
  SIGNOFF PASS pjc_lane: 26 passed; not applicable: frozen, macros, antenna,
           rebuilt, levels, goals, faults, record

The DRC deck reported 14,799 markers of kinds that stock blocks also have,
which sign-off does not judge, and checked 36 of the die's 65 windows. The
static drop is 0.59% against the lane's 1%.

Not checked here: the lane in flat timing with the top, and idle power.
