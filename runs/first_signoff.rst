First whole sign-off run
========================

The sign-off command ran whole (``signoff run signoff/limestone_rip.toml -j 4``) on the layout that
``make gds`` built from commit f864f50 (RTL of 601c401, the flow of run 22), on the final DEF and GDS
and the synthesized netlist. It was the first run of the routed design through every check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, placement, grid
     - passed
   * - equiv, rtl
     - passed (compared with scan_en at 0, scan outputs not compared)
   * - lvs
     - passed (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
   * - parasitics, electrical, slack, corners, clocks, constrained, sdc, exceptions
     - passed; slacks that touch the SRAMs are estimates, their views being typical only
   * - structure
     - failed: 28 unread inputs not listed (burst, protection, the low bit of HTRANS and write data
       bits 12 to 31, which no register reads)
   * - crossings
     - failed: the configuration handshake's 101 crossings had no entry

The unread inputs and the crossings (two synchronized levels, the two registered resets, and the
held request and response fields as qualified data) were then listed in the configuration, and a
run with ``--only structure,crossings`` on the same layout passed both.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 101 crossings with no [[crossing]] entry
   SIGNOFF PARTIAL ... structure, crossings: 2 passed

The project's own scripts ran on the same layout (``make -k own-checks xcheck``): the scan shift
through all 16 chains, the trunk share (98.8%), the SLVT share (1.34%) and the four-state reset check
passed. The clock transition check failed with 6 pins over 50 ps at the slow corner, all on the
inputs of the SRAM clock buffers of banks 2, 10, 11 and 17. The idle power script first stopped, because
the bench's idle run failed in the four-state simulator that it drives: with that simulator's random
stream, three of the four regions of one test fell on one histogram bank, the lanes stalled on bank
queues, and the test's check of no stall outside a pass failed. The test now draws its regions from
distinct histogram banks. The script then gave 5.14% of full load at the typical corner and 18.92%
at the slow corner, where cell leakage dominates the idle figure.

.. code-block:: text

   cell_power_mw slow full 10.561
   cell_power_mw slow idle 1.998
   idle_ratio_pct slow 18.92 (limit 15)

Later in the same run macros, power, ir (1.22% and 1.06% static drop, an estimate because the SRAM
power is the limits' figure) and routing passed. Gate-level simulation failed in all 18 items: from
random and all-ones starts the netlists put out a cold record of all ones after reset, and under the
resets runs a cold_region unlike its page, so a register on the cold output path is left unset by the
reset. RTL simulation starts from zeros and hides it. The cause was not found in this session.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      0 of 18 items passed
           fail final/test=workload,seed=1: fails from ones: ... unexpected cold report
           page 0x3fffffff cause 1 write 1 epoch 3

Mutants, DRC, goals, faults and the record were still running when this record was written, and
their results are not recorded here.
