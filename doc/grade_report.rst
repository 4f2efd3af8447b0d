==========================
limestone-rip grade report
==========================

limestone-rip is signed off to an extended-life grade at 1.15 GHz: setup at SS carries a 5%
end-of-life slowdown on top of 5% on-chip variation, and hold at FF carries the variation alone,
with no credit for aging. Every figure below comes from the release runs of commit 7f680be (run 34
in ``runs.csv``: the routed layout of run 33 with hold recovery and leakage recovery at a 10 ps
floor), which ended in SIGNOFF PASS, by the sign-off command or by the project's own scripts on the
same layout.
The SRAMs have a typical view only, so figures that touch them are estimates.

Derates
=======

Both modes, ``func`` and ``shift``, apply the same derates. The constraints take them from the
corner that sign-off names.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 18 28

   * - Corner
     - Cells late, early
     - Nets late, early
     - SRAMs late, early
     - Checks
   * - SS 0.63 V 100 C
     - 1.1025, 0.95
     - 1.05, 0.95
     - 1.21275, 0.855
     - setup and hold
   * - TT
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.155, 0.855
     - setup and hold
   * - FF 0.77 V 0 C
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.155, 0.855
     - setup and hold

The late cell derate at SS is 1.05 for variation times 1.05 for aging. The SRAMs take 10% more in
each direction because their views are typical only. Uncertainty is 26 ps for setup and 8 ps for
hold at every corner.

.. list-table:: Worst slack, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +16.1
     - +155.7
     - +214.0
   * - setup, shift
     - +475.6
     - +618.7
     - +686.8
   * - hold, func
     - +26.2
     - +21.6
     - +12.2
   * - hold, shift
     - +26.2
     - +21.6
     - +12.2

Transitions
===========

Data transitions are limited to 80 ps and clock transitions to 50 ps at every corner and mode.

.. list-table:: Worst transition, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pins
     - SS
     - TT
     - FF
   * - data pins, sign-off electrical check (limit 80)
     - 68.0
     - 48.3
     - 41.7
   * - clock tree pins, ``make clock-slew`` (limit 50)
     - 47.0
     - 36.8
     - 33.7

Clock trunks, power and thresholds
==================================

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Target
     - Measured
   * - clock-trunk wire on M5 to M7
     - at least 95%
     - 98.83% (``make trunk-layers``)
   * - idle power over full load, typical
     - at most 15%
     - 4.54% (``make idle-power``)
   * - idle power over full load, SS
     - at most 15%
     - 7.05% (``make idle-power``)
   * - SLVT share of cells
     - at most 25%
     - 0.77% (``make slvt-share``)
   * - static IR drop, VDD and VSS
     - 2%
     - 0.88% and 0.85% (sign-off ir check, estimate)

Release 1.1
===========

Release 1.1 (COLD_LEVEL, as a functional ECO on the release 1.0 database) is held to the same grade
and the same derates, and its figures come from the runs in the release 1.1 run record. Timing and
transitions change as below; the outline, the grid and the derates do not.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS, func
     - +16.1 ps
     - +3.4 ps
   * - hold at SS, TT, FF
     - +26.2, +21.6, +12.2 ps
     - +26.1, +21.6, +12.2 ps
   * - worst clock transition at SS (own check)
     - 47.0 ps
     - 47.0 ps
   * - clock-trunk wire on M5 to M7
     - 98.83%
     - 98.82%
   * - idle power over full load, SS and typical
     - 7.05%, 4.54%
     - 7.26%, 4.57%
   * - SLVT share of cells
     - 0.77%
     - 1.05%

The new logic's own paths keep at least 66 ps of setup at SS and 14 ps of hold at FF. The setup margin
of the block as a whole is smaller, on a start path whose cells the ECO did not change.

Release 1.2
===========

Release 1.2, a new layout of release 1.1's function (runs/release_1_2.rst), is held to the same grade,
derates and limits. It is not signed off (README): its whole sign-off run on run 46 (commit 71b5918,
run 43's settings) ended in SIGNOFF OPEN, with every check passed but the cell-area and power goals,
which stand open. Its figures below come from that run and from the project's scripts on the same
layout. Data transitions at SS reach 70.8 ps against 80.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2 (run 46)
   * - setup at SS, func
     - +3.4 ps
     - +18.6 ps
   * - hold at SS, TT, FF
     - +26.1, +21.6, +12.2 ps
     - +23.4, +23.5, +14.3 ps
   * - worst clock transition at SS (own check)
     - 47.0 ps
     - 46.1 ps, at an SRAM clock pin
   * - clock-trunk wire on M5 to M7
     - 98.82%
     - 98.59%
   * - idle power over full load, SS and typical
     - 7.26%, 4.57%
     - 6.77%, 4.09%
   * - SLVT share of cells
     - 1.05%
     - 2.06%

Release 1.2's hold is repaired at a 16 ps margin, and cells with setup slack to spare take slower
flavours ahead of hold repair. Its setup and hold margins meet release 1.2's goals (at least +16 and
+12 ps), which hold the block to release 1.0's setup margin and release 1.1's hold margin.

Release 1.3
===========

Release 1.3, release 1.1's function with three repairs and ``scan_en`` timed in shift, laid out in
full with release 1.2's flow settings and a repeater on each far SRAM clock tap (runs/release_1_3.rst),
is held to the same grade, derates and limits, at the locked limits alone. Its figures below come from
its whole sign-off run on run 51 and from the project's scripts on the same layout. Data transitions
at SS reach 74.1 ps against 80.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.3 (run 51)
   * - setup at SS, func
     - +3.4 ps
     - +17.5 ps
   * - setup at SS, shift, with ``scan_en`` timed
     - not timed
     - +396.0 ps
   * - hold at SS, TT, FF
     - +26.1, +21.6, +12.2 ps
     - +29.8, +23.6, +12.5 ps
   * - worst clock transition at SS (own check)
     - 47.0 ps
     - 48.7 ps, at a leaf buffer's input
   * - clock-trunk wire on M5 to M7
     - 98.82%
     - 98.70%
   * - idle power over full load, SS and typical
     - 7.26%, 4.57%
     - 6.74%, 4.18%
   * - SLVT share of cells
     - 1.05%
     - 1.06%

In shift, ``scan_en`` is timed against both clocks, and its hold from a change at the fabric clock's
registers into the core's gated registers is repaired in the flow. The worst setup path at SS runs
from a bank's stage-5 sample flag through the sample activity to the sweep's idle counter.


Release 1.4
===========

Release 1.4, release 1.3 with the time-shift repair, is a new run of the same flow and settings and
is held to the same grade, derates and limits. Its figures below come from its whole sign-off run on
run 52 and from the project's scripts on the same layout (runs/release_1_4.rst).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (run 51)
     - Release 1.4 (run 52)
   * - setup at SS, func
     - +17.5 ps
     - +16.5 ps
   * - setup at SS, shift, with ``scan_en`` timed
     - +396.0 ps
     - +398.3 ps
   * - hold at SS, TT, FF
     - +29.8, +23.6, +12.5 ps
     - +24.5, +23.1, +13.4 ps
   * - worst clock transition at SS (own check)
     - 48.7 ps
     - 43.7 ps, at an SRAM clock repeater's input
   * - clock latency and skew at SS (sign-off)
     - 366.1 ps, 44.9 ps
     - 345.3 ps, 38.8 ps
   * - clock-trunk wire on M5 to M7
     - 98.70%
     - 98.68%
   * - idle power over full load, SS and typical
     - 6.74%, 4.18%
     - 6.69%, 4.08%
   * - SLVT share of cells
     - 1.06%
     - 0.97%

The worst setup path at SS runs from a bank's stage-5 limit register to its cold-credit register.
