Idle power over its window
==========================

The idle-power script (``make idle-power``) simulates the final netlist through the workload and
the idle runs of the bench, dumps the activity of each run's window, and has the power tool give
the standard cells' power at the typical and slow corners. Until commit 13d4be8 the power it read
was not the power of the window, and every idle ratio in the earlier run records, the release 1.0
figure among them, came from that reading.

Cause
-----

The dump is turned on at the window's start and off at its end. The simulator keeps the file open
after ``$dumpoff``, writes every signal as unknown there, and ends the file with the time at which
the run ends. The power tool takes a net's activity as its transitions over the file's whole span,
and the unknowns at ``$dumpoff`` add a transition on every net.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Dump
     - Window
     - File span, release 1.0
     - File span, release 1.1
   * - workload
     - 7,127 ns
     - 17,830 ns
     - 20,138 ns
   * - idle
     - 1,782 ns
     - 53,052 ns
     - 53,052 ns

Release 1.1's bench runs the COLD_LEVEL traffic after the workload window, so its file ran longer,
and its full-load figure came out 9.7% below release 1.0's although the two dumps hold the same
number of transitions at every SRAM pin. The SRAMs' power in both splits exactly into their
3.61 mW of leakage and a dynamic part in proportion to one over the file's span, which is how the
fault was found. The power tool had warned that the core clock's mean period in the idle dump was
25,895 ps against the constraints' 869 ps, and the script did not read its warnings.

Fix
---

The script cuts each dump at its ``$dumpoff``, so that the file ends at the window's end. It fails
when a dump has no ``$dumpoff`` or its last time is not the window's end, and when the power tool
reports a clock whose period in a dump differs from the constraints. ``make idle-power-dump-bad``
gives it a dump with no ``$dumpoff`` (tests/cases/power_dump_bad.vcd) and expects the failure; it
is part of ``make own-checks-bad``.

Results
-------

Standard-cell power at SS, from ``make idle-power`` at commit 13d4be8 on the development build and
again on the clean checkout of commit 39ec3e0 brought to that commit (the same figures), with the
ratio at the typical corner below it. The earlier reading is the clean checkout's at commit 39ec3e0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0, before
     - Release 1.0, window
     - Release 1.1, before
     - Release 1.1, window
   * - full load at SS
     - 9.365 mW
     - 22.377 mW
     - 8.461 mW
     - 22.537 mW
   * - idle at SS
     - 0.960 mW
     - 1.578 mW
     - 1.005 mW
     - 1.636 mW
   * - idle ratio at SS
     - 10.25%
     - 7.05%
     - 11.87%
     - 7.26%
   * - idle ratio, typical
     - 4.97%
     - 4.54%
     - 5.62%
     - 4.57%

Both releases stay under the 15% of the requirements, by a wider margin than the earlier reading
gave. The ratio at SS before the leakage recovery step (18.92%, run 22) was read the same way; how
far under 15% the block would be without that step was not measured.

What the ECO adds
-----------------

``make eco-power-breakdown`` takes the same dumps and parasitics and gives, at SS, the power of the
cells that the ECO added on release 1.1 and of those that it removed on release 1.0:

.. code-block:: text

   listed cells in the layout 402, listed but absent 0
   power slow full cells_mw 22.3769 macros_mw 67.0309 listed_dynamic_mw 0.0170 listed_leakage_mw 0.0010
   power slow idle cells_mw 1.5778 macros_mw 3.6092 listed_dynamic_mw 0.0000 listed_leakage_mw 0.0011
   listed cells in the layout 1757, listed but absent 0
   power slow full cells_mw 22.5369 macros_mw 67.0320 listed_dynamic_mw 0.1261 listed_leakage_mw 0.0453
   power slow idle cells_mw 1.6362 macros_mw 3.6092 listed_dynamic_mw 0.0048 listed_leakage_mw 0.0531

Idle power rose by 0.058 mW, and the ECO's 1,757 cells take 0.058 mW of idle power against the
0.001 mW of the 402 cells that it removed, almost all of it leakage, so the rise is the new cells'
own leakage. Full-load power rose by 0.160 mW, of which the new cells take 0.172 mW and the removed
ones took 0.018 mW. The SRAMs' power is the same on both releases (67.03 mW at full load in the
window, an estimate, since the SRAMs have a typical view only).
