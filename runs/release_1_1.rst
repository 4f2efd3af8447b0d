Release 1.1
===========

Release 1.1 adds COLD_LEVEL (0x0038), the cold queue's level and high-water mark, with the mark's
clear on STATUS_CLEAR bit 16 and ID 0x4C520101. It is built as a functional ECO on the routed
database of release 1.0: rtl/, tb/ and the release's flow stay as they are, ``make gds`` still
rebuilds release 1.0 byte for byte, and ``make eco`` applies eco/rtl.patch and eco/bench.patch to a
copy of the sources under build/eco/src and builds the ECO layout in build/eco/flow from the
release's final database. This is run 36 in ``runs.csv``. The SRAMs have a typical view only, so
every slack, power and drop figure that touches them is an estimate.

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``lr_cold_queue``
     - level of the queue (write pointer less read pointer, plus the read in flight and the output
       slots) registered at each cold clock edge; a mark that takes the larger of itself and the
       level, or the level alone when a clear is pending; the pending clear keeps the queue busy,
       so the cold clock runs until it is taken
   * - ``lr_csr_core``
     - COLD_LEVEL decoded read-only at word 14 and read as {mark, level}; STATUS_CLEAR bit 16 flips
       the clear toggle
   * - ``lr_ahb_slave``
     - ID 0x4C520101
   * - ``limestone_rip``
     - the level, mark and clear toggle between the two units
   * - model and bench
     - the level in a window of COLD_COUNT reads less the records taken, exactly with the port held
       after a burst and at the full queue (515), the mark through a burst, clears in traffic,
       each reset alone, the new decode and ID (eco/bench.patch)

Synthesis of the patched copy gives 73,534 cells against release 1.0's 73,401, and it restructures
the whole netlist, so the changed registers are named from the RTL difference: u_csr_core.rdata_q
bits 0 to 9 and 16 to 25, decode_error, u_ahb_slave.hrdata_q[0] and
u_clock_control.cold_enable_q. With the 25 new registers (level_q, mark_q, mark_clear_seen,
mark_clear_toggle_q, word_select[14], request_wdata[16] and the slave's wdata_q[16]) and one new
clock gate for the mark, 48 endpoints change. The plan (eco/cones.py) fails if a cone that reads a
new register or a newly read port is not named, and the equivalence proof of the ECO netlist with
the patched RTL's netlist shows that the list is complete.

The ECO
-------

``make eco`` runs five steps on the release database, each a script in eco/ that saves a database
and is redone when the content of its inputs changes:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does and what it changed
   * - insert
     - copies the 48 endpoints' cones in from the patched netlist (771 gates, 25 flops, a clock gate
       and a clock buffer, 798 cells), sweeps the start cells left without a load (402 of the
       1,959 cells in the start's cones of the changed endpoints), places the new cells with every
       start cell locked, hangs the 12 new clock pins of the cold clock on a buffer of their own
       beside a leaf of that tree and the others on their nearest leaves, puts the 24 new core flops
       into one chain as a segment and the fabric flop into the fabric chain, and gives each new
       scan enable pin the enable net of a nearby start flop
   * - repair
     - holds every start cell (dont_touch and locked) and every untouched net, puts the new loads of
       518 start nets that lie more than 5 um from their driver behind tap buffers, repairs slew
       to 80% of the limit, setup with 10 ps and hold with 10 ps at the fast corner's derate, moves
       back any start pin that the repair had put behind its buffers, legalizes, and routes the
       changed nets globally (905 cells, taps included; its log says 933, counting the 28 SRAM
       macros, see Not checked or left open)
   * - route
     - fills the rows again and routes in detail with the start's wires in place; no violation
       remains
   * - timing
     - extracts the routed wires and repairs once more on them with the same holds, then routes the
       changes (54 cells)
   * - finish
     - writes the final database, DEF, netlist and SPEF, and merges the GDS by the flow's own step

The incremental router keeps the old routes of nets that it does not see change in its session, so
the repair step first marks each touched net by taking one of its pins off and on again; without it
53 nets were left open. The ECO's instance names escape their brackets as the release database's do;
without that the extractor could not join 70 nets to their pins.

Timing closure
--------------

The first layouts of the ECO met the new paths with 50 ps or more and failed old paths that share
nets with the new logic:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layout
     - Sign-off setup at SS, worst path
     - Cause and change
   * - new flops on existing clock leaves
     - -100.6 ps, u_cold_collect.group_sum[0] to deferred_total[4]
     - a new flop's scan input on the functional output of a start flop 27 um away; clock edges up
       to 68.7 ps on the loaded leaves. New clock pins got their own buffer and at most two per leaf
   * - nearest scan hop per flop
     - -12.9 ps, g_hist[2].add_data[2] to its SRAM's write data
     - a repair buffer between add_data[2] and its start loads, put there for a new load 27 um away
   * - start pins moved back behind the repair
     - -19.8 ps, u_distribute.g_column[0].valid1_q to g_bank[0].queue_high_reg
     - the new load of cold_enable_q's cone still hung on the start net's own wire. Taps beside the
       driver took the new loads
   * - taps, new flops at a chain head
     - -7.3 ps, scan_in[9] to level_q[0] scan input
     - 288 um from the port to the segment. The segment went back to the hop it lengthens least,
       whose start flop now feeds it through a tap
   * - release 1.1
     - +3.4 ps, hold +12.2 ps at FF
     - slew repaired to 80% of its limit and x2 taps, since an x4 tap put one start net 1 ps over

The new and changed endpoints keep a wide margin on the final layout (``make eco-paths``, extracted
at each corner alone with its own derates):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - u_clock_control.cold_enable_q (busy with a pending clear)
     - +66.2 ps
     - +105.7 ps
   * - u_cold_queue.level_q
     - +68.3 ps (bit 9)
     - +14.4 ps (bit 2, scan input); data inputs +65.3 ps or more
   * - u_cold_queue.mark_q
     - +97.5 ps (bit 9)
     - +15.2 ps (bit 7, scan input)
   * - u_csr_core.rdata_q (COLD_LEVEL read)
     - +91.1 ps (bit 0)
     - +46.6 ps (bit 19)
   * - u_csr_core.mark_clear_toggle_q
     - +372.4 ps
     - +34.6 ps
   * - u_ahb_slave.hrdata_q[0] (ID), wdata_q[16]
     - +551 ps (fabric clock)
     - +45.4 ps, +36.4 ps

Frozen figures
--------------

Sign-off's frozen check compares the final DEF with release 1.0's and holds ports, pins, outline,
placement, clock tree and logic, except what signoff/limestone_rip_1_1.toml lists by name: the 402
removed dead gates, the 27 cells added to the clock tree (25 flops, the mark's clock gate and the
cold clock's new buffer), the 23 start registers whose cones the patch changes and the 2 start flops
whose scan input now comes from a new flop (``make eco-except`` writes the list from the ECO record).
Its figures stand against the ECO's own targets, which are goals of that file:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Figure
     - Target
     - Measured
     - Derivation of the target
   * - cells added
     - at most 2,000
     - 1,757
     - the 798 copied cells, and up to 1.5 more for each of them: a tap for each start net that a
       cone reads from afar (518 of the 1,057 leaf nets here) and the repair's buffers on the long
       new nets (about 470 here)
   * - cells removed
     - at most 800
     - 402
     - the dead start logic computes what the copied cones compute for the 23 changed registers,
       so it cannot be much larger than their 771 gates (1,959 cells make up those cones in all)
   * - cells moved, cells resized
     - 0, 0
     - 0, 0
     - no start cell is moved or resized
   * - nets rerouted
     - at most 3,800
     - 3,513
     - the 2,070 nets whose pins the insert step changes, one net for each tap and repair buffer
       (up to 1,200), the 402 nets removed with the dead gates, and the neighbours that the router
       moves, 5% of the changed nets (110 here)

``eco/moved_nets.py`` compares the two DEFs net by net. 3,139 nets have other wires, and the 402
removed nets make up sign-off's 3,513. Of the 3,139, 2,070 are nets whose pins the insert step
changed, 959 are new nets of taps and repair buffers, and 110 are start nets that the router moved
to make room, one of them a clock leaf (clknet_leaf_28__026974_ of the histogram clock). Seven clock
nets were rerouted in all: five whose pins the ECO changed (clknet_0__028262_,
clknet_6_16__f__026950_, clknet_leaf_0__028260_, clknet_leaf_0_fab_clk and
clknet_leaf_29__026973_), that leaf, and the new eco_clknet_0. The only trunk net among them,
clknet_6_16__f__026950_, gained the new buffer's input. The clock-trunk share on M5 to M7 stayed
98.82% (98.83% in release 1.0), and the whole design was timed again at every corner and mode
(Sign-off below).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make gds`` and ``make signoff`` on a clean checkout of commit 39ec3e0, with build/ empty
       (2 h 41 min for ``make signoff``)
     - rebuilt release 1.0 and the ECO layout with the same final DEFs and netlists as the
       development build. Both runs of the sign-off command ended in SIGNOFF PASS: release 1.0 with
       31 checks (antenna, rebuilt and levels not applicable), release 1.1 with 30 (antenna,
       rebuilt, levels and faults not applicable), record passing for both. The project's scripts
       on both layouts, the hand-off views and their check, the assertion copies, proofs and broken
       proofs passed, and make ended with status 0.
   * - ``make idle-power idle-power-bad idle-power-dump-bad`` on the same checkout brought to
       commit 13d4be8, which corrects the idle-power script, for both layouts
     - PASS on both: 7.05% at SS and 4.54% typical on release 1.0, 7.26% and 4.57% on release 1.1,
       the figures of the development build; the workload given as the idle run fails on both, and
       a dump with no ``$dumpoff`` fails
   * - ``make gds`` and ``make signoff`` on a clean checkout of commit 1d028b3, with
       build/ empty
     - rebuilt release 1.0 with a final DEF byte for byte that of the release build of commit
       7f680be, and the ECO layout byte for byte that of the development build. Release 1.0's run
       of the sign-off command, beside the ECO's, ended in SIGNOFF PASS (31 checks; antenna,
       rebuilt and levels not applicable), and its own scripts, hand-off views and their check,
       assertion copies, proofs and broken proofs passed. Release 1.1's run passed 29 checks and
       failed record alone: the bench's five figures had never been recorded for it. The project's
       scripts on the ECO layout (scan shift, clock transitions, trunk layers, idle power, SLVT
       share, clock-tree figures, the four-state reset check) and its hand-off views and their check
       passed. make ended with status 2, from the ECO's failed run.
   * - ``signoff run signoff/limestone_rip_1_1.toml --only bench --record`` on the development
       build
     - wrote the five bench figures to runs/signoff.csv (commit 37ade59)
   * - ``signoff run signoff/limestone_rip_1_1.toml -j 6`` on the same clean checkout, brought to
       commit 37ade59 (which changes runs/signoff.csv alone)
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run ... --only size,placement,routing,power,slack,constrained,exceptions,frozen
       --record`` on the development build of commit 5d42056
     - all eight passed, and the command wrote the ECO's 13 main figures to runs/signoff.csv
   * - ``signoff run signoff/limestone_rip_1_1.toml --only drc --seed N``, the plain draw and N = 1
       to 5, on the development build
     - all six passed with no violation (DRC windows below)
   * - the same with N = 6 to 8, on the development build (the same ECO layout)
     - all three passed with no violation (DRC windows below)
   * - ``.ci/run`` on a clean clone of main at 8a4f3b0, empty HOME and only the system paths
     - passed in 2,330 s
   * - ``.ci/run`` on a clean clone of main at 5336adf, empty HOME and only the system paths
     - passed in 2,477 s, beside the clean-checkout sign-off and DRC runs; it now runs the
       function checks of release 1.1 and builds its ECO layout as well

The clean checkout of commit 39ec3e0 ended with ``SIGNOFF PASS limestone_rip: 31 passed`` and
``SIGNOFF PASS limestone_rip_1_1: 30 passed``. The whole run of release 1.1 on the checkout of
commit 37ade59 ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 205 s
   PASS  crossings    6 of 6 items passed, 573 s
   PASS  frozen       7 of 7 items passed, 647 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  electrical   13 of 13 items passed, 1046 s
   PASS  parasitics   3 of 3 items passed, 1048 s
   PASS  rtl          6 of 6 items passed, 1056 s
   PASS  slack        36 of 36 items passed, 1059 s
   PASS  corners      11 of 11 items passed, 1059 s
   PASS  coverage     3 of 3 items passed, 1060 s
   PASS  bench        14 of 14 items passed, 1716 s
   PASS  exceptions   3 of 3 items passed, 2065 s
   PASS  constrained  19 of 19 items passed, 2066 s
   PASS  clocks       16 of 16 items passed, 2067 s
   PASS  sdc          23 of 23 items passed, 2067 s
   PASS  power        4 of 4 items passed, 2914 s
   PASS  routing      6 of 6 items passed, 3076 s
   PASS  macros       15 of 15 items passed, 3373 s
   PASS  ir           2 of 2 items passed, 3821 s
   PASS  gatesim      20 of 20 items passed, 4532 s
   PASS  drc          3 of 3 items passed, 4882 s
   PASS  mutants      2 of 2 items passed, 4966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS limestone_rip_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC windows
-----------

Sign-off's DRC deck reads 120 of the die's 600 windows (30 columns by 20 rows, 9.76 by 9.76 um) in
a run, and favours windows with more wire. Window column,row counts from the south-west corner.
``eco/drc_windows.py`` finds the windows that each run read from the deck's window layouts.

Release 1.1 had nine DRC runs on the final ECO layout, the plain one and seeds 1 to 8 (``signoff run
signoff/limestone_rip_1_1.toml --only drc --seed N``); all passed with no violation. The first three
seeds added 81, 56 and 44 new windows, seeds 4 and 5 added 25 and 23, and seeds 6, 7 and 8 (run on
the development build of the same layout after the clean-checkout sign-off had started) added 12, 15
and 9. Together they read 384 of the 600 windows; 216 were never read. The ECO's cells and rerouted
wires (``eco/moved_nets.py``, the start and the final wires of every rerouted net) lie in 297
windows, of which 253 were read and 44 were not; 212 hold an ECO cell, and 195 of those were read.
``eco/drc_windows.py --before`` added seeds 6 to 8 to the record of the first six, and
runs/eco_drc_windows.txt is its output.

ECO windows read:

.. code-block:: text

   3,4 3,5 4,4 4,5 4,6 4,7 4,9 4,12 4,14 4,16 4,18 4,19 5,3 5,4 5,5 5,6 5,7 5,8 5,9 5,10 5,11 5,12
   5,13 5,14 5,15 5,16 5,17 5,18 6,3 6,4 6,5 6,6 6,7 6,8 6,9 6,10 6,11 6,12 6,13 6,15 6,16 6,17 6,18
   7,3 7,4 7,5 7,6 7,8 7,9 7,10 8,3 8,4 8,5 9,2 9,3 9,4 9,5 9,6 10,2 10,3 10,4 10,5 10,6 11,2 11,3
   11,4 11,5 11,6 11,7 11,8 11,9 11,10 11,11 11,12 11,13 11,14 11,15 11,16 11,17 12,3 12,4 12,5 12,6
   12,7 12,8 12,9 12,10 13,3 13,4 13,5 13,6 13,7 13,8 13,9 13,10 13,11 13,12 13,13 13,14 13,15 13,17
   13,18 14,3 14,4 14,5 14,6 15,2 15,3 15,4 15,5 16,0 16,3 16,4 16,5 16,6 17,3 17,4 17,5 17,6 17,7
   17,8 17,9 17,10 17,11 17,12 17,13 17,14 17,19 18,3 18,4 18,5 18,6 18,7 18,8 18,9 18,10 18,11
   18,12 18,13 18,14 18,15 18,16 18,17 19,3 19,4 19,5 19,6 19,7 19,8 19,9 19,10 19,11 19,12 19,13
   19,14 19,15 19,16 20,0 20,2 20,3 20,4 20,5 20,6 20,7 20,8 20,9 20,10 20,11 20,12 20,13 20,14
   20,15 20,16 21,2 21,4 21,5 22,4 22,5 22,6 22,7 22,9 22,10 22,11 22,13 22,14 23,4 23,5 23,6 23,7
   23,8 23,9 23,10 23,11 23,13 24,3 24,5 24,6 24,7 24,9 24,10 24,12 24,13 24,14 24,17 25,2 25,3 25,4
   25,6 25,7 25,8 25,9 25,10 25,11 25,12 25,13 25,14 25,15 25,16 25,17 26,0 26,1 26,2 26,4 26,5 26,6
   26,7 26,8 26,9 26,10 26,11 26,12 26,13 26,14 26,15 26,16 26,17 27,0 27,1 27,2 27,4 27,6 27,7 27,8
   27,10 28,0 28,1 28,2 28,3 28,8 29,1 29,2 29,3 29,15

ECO windows not read (c: holds an ECO cell):

.. code-block:: text

   6,14c 7,7 7,18 8,6c 9,8 10,7 10,8 10,9 10,14 13,19 14,7 14,8 15,6c 16,7 21,6c 21,7 21,8 21,9
   22,8c 24,4 24,8c 24,11c 24,16c 25,0c 25,1 25,5c 25,18 26,3c 26,18 27,3 27,5c 27,9c 27,15 28,4
   28,5c 28,6c 28,7c 28,9 28,10c 28,13 28,15 28,18 28,19 29,13

Windows of release 1.1 never read:

.. code-block:: text

   0,1 0,2 0,3 0,7 0,8 0,9 0,10 0,11 0,13 0,16 0,17 0,18 0,19 1,0 1,8 1,9 1,10 1,11 1,12 1,13 1,16
   1,17 1,18 2,0 2,4 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,17 2,18 2,19 3,0 3,7 3,8 3,9 3,10 3,11 3,12
   3,13 3,14 3,15 3,16 3,17 3,18 3,19 6,14 7,7 7,11 7,14 7,17 7,18 7,19 8,6 8,7 8,8 8,9 8,10 8,11
   8,12 8,13 8,14 8,15 8,16 8,17 8,18 8,19 9,7 9,8 9,9 9,10 9,11 9,12 9,13 9,14 9,15 9,16 9,17 9,18
   9,19 10,7 10,8 10,9 10,10 10,11 10,12 10,13 10,14 10,15 10,16 10,17 10,18 10,19 12,0 13,0 13,19
   14,0 14,7 14,8 14,9 14,10 14,11 14,12 14,13 14,14 14,15 14,16 14,17 14,18 14,19 15,6 15,7 15,8
   15,9 15,10 15,11 15,12 15,13 15,14 15,15 15,16 15,17 15,18 15,19 16,7 16,8 16,9 16,10 16,11 16,12
   16,13 16,14 16,15 16,16 16,17 16,18 16,19 19,1 19,19 21,6 21,7 21,8 21,9 21,10 21,11 21,12 21,13
   21,14 21,15 21,16 21,17 21,18 21,19 22,8 22,18 22,19 23,18 23,19 24,1 24,4 24,8 24,11 24,16 24,18
   25,0 25,1 25,5 25,18 25,19 26,3 26,18 26,19 27,3 27,5 27,9 27,11 27,12 27,13 27,14 27,15 27,16
   27,17 27,18 27,19 28,4 28,5 28,6 28,7 28,9 28,10 28,11 28,12 28,13 28,14 28,15 28,17 28,18 28,19
   29,0 29,4 29,5 29,6 29,7 29,8 29,9 29,10 29,11 29,12 29,13 29,16 29,17 29,18 29,19

Release 1.0 had the release run and seeds 1 to 15 on its build, seeds 9 to 15 run in this work on
the clean checkout of commit 7f680be; all passed. Seeds 9 to 15 added 4, 6, 8, 5, 1, 3 and 2 new
windows, so together the 16 runs read 412 of the 600 windows (383 after nine runs), and 188 were
never read:

.. code-block:: text

   0,1 0,2 0,3 0,7 0,8 0,10 0,11 0,13 0,16 0,17 0,18 0,19 1,0 1,8 1,9 1,10 1,11 1,12 1,13 1,16 1,17
   2,0 2,8 2,10 2,11 2,12 2,13 2,17 2,18 2,19 3,0 3,7 3,8 3,9 3,10 3,11 3,12 3,13 3,14 3,15 3,16
   3,17 3,18 3,19 7,11 7,14 7,17 7,18 7,19 8,6 8,7 8,8 8,9 8,10 8,11 8,12 8,13 8,14 8,15 8,16 8,17
   8,18 8,19 9,7 9,8 9,9 9,10 9,11 9,12 9,13 9,14 9,15 9,16 9,17 9,18 9,19 10,7 10,8 10,9 10,10
   10,11 10,12 10,13 10,14 10,15 10,16 10,17 10,18 10,19 13,19 14,7 14,8 14,9 14,10 14,11 14,12
   14,13 14,14 14,15 14,16 14,17 14,18 14,19 15,7 15,8 15,9 15,10 15,11 15,12 15,13 15,14 15,15
   15,16 15,17 15,18 15,19 16,7 16,8 16,9 16,10 16,11 16,12 16,13 16,14 16,15 16,16 16,17 16,18
   16,19 21,7 21,8 21,9 21,10 21,11 21,12 21,13 21,14 21,15 21,16 21,17 21,18 21,19 22,18 22,19
   23,18 24,4 24,11 24,18 25,0 25,18 26,3 26,18 26,19 27,5 27,11 27,12 27,13 27,14 27,15 27,16
   27,17 27,18 27,19 28,4 28,5 28,9 28,10 28,11 28,12 28,13 28,14 28,15 28,17 28,18 28,19 29,4 29,5
   29,6 29,7 29,8 29,9 29,10 29,12 29,13 29,16 29,17 29,18 29,19

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 34)
     - Release 1.1 (run 36)
   * - synthesized cells (sign-off size)
     - 73,373
     - 73,506
   * - placed cells, cell area
     - 117,748, 18,200 um2
     - 119,103, 18,318 um2
   * - utilization of the core, cells and macros
     - 62.5%
     - 63.2%
   * - wire length
     - 866,172 um
     - 884,273 um
   * - setup at SS, func and shift
     - +16.1 ps, +475.6 ps
     - +3.4 ps, +461.0 ps
   * - hold at SS, TT, FF
     - +26.2, +21.6, +12.2 ps
     - +26.1, +21.6, +12.2 ps
   * - power in the workload window (estimate)
     - 123.1 mW
     - 123.2 mW
   * - idle over full load, SS and typical
     - 7.05%, 4.54% (runs/idle_power_window.rst)
     - 7.26%, 4.57%
   * - SLVT share
     - 0.77%
     - 1.05%
   * - worst clock transition, own check at SS
     - 47.0 ps
     - 47.0 ps
   * - clock-trunk share on M5 to M7
     - 98.83%
     - 98.82%
   * - scan chains
     - 15 core chains of 1,693 or 1,694, fabric chain 71
     - chain 13 of 1,717 (24 new flops as one segment), fabric chain 72

Setup at SS fell by 12.7 ps. The worst path is now a start path from g_bank[2].result_count[2] to
u_sweep.skip_q[0], all of whose cells are start cells. ``make eco-trace`` (output in
runs/eco_trace.txt) times the worst setup paths of each group on the ECO layout with the flow's own
extraction at the slow corner, and the path through the same pins on release 1.0. Its slacks run
about 9 ps under sign-off's (worst +7.1 ps on release 1.0 and -5.0 ps on release 1.1, against +16.1
and +3.4 ps), so it is read for the changes, not the slacks. All 40 of its paths under 10 ps on
release 1.1 start at a flop whose output net gained a load from an ECO cell: a copied cone's input,
or a repair buffer ahead of one, within 5 um of the flop, where the repair puts no tap. Their slack
changed by a median -12.4 ps: the launch flop's clock-to-output delay grew by 7.4 ps (14.8 ps where
a one-load output of a u_distribute valid flop gained a second), the data path by 4.5 ps (the stage
after the flop, whose input edge is slower, and rerouted wires), and the launch clock by 0.2 ps. Its
worst path, g_bank[3].queue_count[4] to u_sweep.skip_q[0], lost 17.7 ps: 10.7 ps at the flop, whose
one-load output gained the copied gate eco__086323_, 3.1 ps at remap56646, whose rerouted output wire
went from 1.53 to 2.09 fF, and the rest over the other stages. Sign-off's own worst path starts at
g_bank[2].result_count[2], whose output likewise gained a copied gate (eco__084354_) beside its one
load, and its second, cold_queue.write_pointer[1] to a clock gate's enable, is among the traced
paths. A tap buffer's input would load such a net about as much as the gate does; none was tried.

Idle power over full load at SS went from 7.05% to 7.26% (runs/idle_power_window.rst, which also
gives why the figures first recorded here, 10.25% and 11.87%, were misread). ``make
eco-power-breakdown`` puts the 0.058 mW rise of idle power on the ECO's own cells, almost all of it
their leakage.

Not checked or left open
------------------------

- The bench's COLD_LEVEL checks were each seen to fail on a corrupted read (level one high or low,
  a mark that is not held, never cleared or one high, the old ID), but not every run catches every
  corruption: a level one too low is missed by the ahb and resets runs, a mark that is never
  cleared by ahb and resets, and a mark one too high by workload. The checks of a clear cut by an
  AHB reset accept either outcome, as the interface allows, and at their third to sixth points the
  mark is already 0, so they cannot fail there. In the first workload hold no record arrived, so
  the level stayed 0 through it.
- The level is checked in a window between COLD_COUNT reads, so it rests on COLD_COUNT being the
  push count, which the cold run checks against the records seen at the port.
- The sign-off mutant check on the patched design passed its bar with the default draw (26 of 30,
  20 of 20 in control logic; the four survivors of release 1.0, none in the new logic, and the new
  COLD_LEVEL decode mutant caught). A second draw (``--seed 2``, mutants alone) missed the bar, 25
  of 30 and 15 of 20: its new-logic mutant (slots_used in lr_cold_queue) was caught, and its
  survivors lie in release 1.0 logic, among them bit 2 of the DEFERRED_COUNT saturation, which the
  bench holds to an upper bound only, and force_pass_q inverted. They were left alone, since they
  are outside the change.
- The list of changed registers is named by hand from the RTL difference. The plan's own check only
  catches a cone that reads a new leaf; the equivalence proof of the ECO netlist with the patched
  netlist is what shows the list complete.
- The repair step's list of its own cells also names the 28 SRAM macros, since its held list leaves
  macros out. The post-route step frees every cell on that list and the nets on its pins, so its
  repair could buffer start nets into SRAM pins, and did on two: load_slew65689 and load_slew65692
  now drive g_hist[6]'s addr_in[0] and wd_in[17] from the start nets _062182_ and _073307_, which
  reached those pins directly in release 1.0. No start cell moved or was resized, the two buffers
  are among the 1,757 cells added and their nets among the nets rerouted, and sign-off times the two
  pins. The repair step added 905 cells, not the 933 that its log gives. The script was left as it
  is, since a fix changes the signed-off layout; ``make eco-cells`` writes the ECO's cells without
  the macros, and the cell picture is drawn from that list.
