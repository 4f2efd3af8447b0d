Release 1.0
===========

Release 1.0 is commit 7f680be, and it is signed off: from a clean checkout of it, ``make signoff``
and ``signoff run signoff/limestone_rip.toml --release`` both ended in SIGNOFF PASS, and
signoff/pending is empty. The checkout rebuilt the routed layout of run 33 at 8 threads (the same
111,445 recovery candidates and 14.22 ps of setup before recovery as the build of commit 2279751),
and the final stage then ran hold recovery (642 cells to a slower flavour) ahead of leakage
recovery at a 10 ps floor (100,151 cells). This is run 34 in ``runs.csv``. The SRAMs have a typical
view only, so every figure that touches them is an estimate.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make signoff`` on a clean checkout of 7f680be
     - built the layout, and its run of the sign-off command ended in SIGNOFF PASS (31 checks
       passed; antenna, rebuilt and levels not applicable). The project's own scripts, the
       hand-off views and their check, the broken copies of the RTL assertions and the unit proofs
       with their broken copies all passed, and make ended with status 0.
   * - ``signoff run signoff/limestone_rip.toml --release -j 4`` on the same build, beside the
       first run
     - SIGNOFF PASS: 31 checks passed (antenna, rebuilt and levels not applicable), the four faults
       among them, and the record check held the figures within 2% of runs/signoff.csv
   * - ``signoff run ... --only drc --seed N``, N = 1 to 8, on the same build
     - all eight passed with no violation (91,224 to 93,883 markers of rules that stock blocks
       break, which the deck does not judge); seeds 1 to 5 took 1,700 to 1,822 s each at -j 3,
       seeds 6 to 8 1,066 to 1,106 s at -j 5
   * - ``signoff run ... --only size,placement,routing,power,slack,constrained,exceptions --record``
       on the same build
     - 7 checks passed, and the command wrote their 13 figures to runs/signoff.csv, the record
       that later runs are held to (it held run 24's figures before: setup 11.9 ps, hold 9.7 ps)
   * - ``.ci/run`` on a clean clone of main at 71cd64e (the release commit with documents and the
       CI script's install step after it), empty HOME and only the system paths
     - passed in 1,271 s, having installed the distribution's docutils

The earlier release candidate, commit 2279751, passed 30 checks in both of its whole runs and failed
only faults: the copies of the project found no space left on the disk in the ``--release`` run, and
lacked the final netlist and database in the plain run, because a project over 3 GB is copied
without its built files of over 1 MB unless a fault names them. Commit 8434033 names them under
``needs``. Its FF hold was 9.5 ps, under run 24's 9.7 ps, which hold recovery (commit 7f680be)
answers.

Sign-off figures
----------------

The ``--release`` run ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  frozen       6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  rtl          6 of 6 items passed, 1070 s
   PASS  parasitics   3 of 3 items passed, 1107 s
   PASS  electrical   13 of 13 items passed, 1107 s
   PASS  slack        36 of 36 items passed, 1115 s
   PASS  corners      11 of 11 items passed, 1115 s
   PASS  crossings    6 of 6 items passed, 1191 s
   PASS  coverage     3 of 3 items passed, 1373 s
   PASS  equiv        6 of 6 items passed, 1424 s
   PASS  macros       15 of 15 items passed, 1758 s
   PASS  power        4 of 4 items passed, 2174 s
   PASS  exceptions   3 of 3 items passed, 2246 s
   PASS  constrained  19 of 19 items passed, 2246 s
   PASS  clocks       16 of 16 items passed, 2246 s
   PASS  sdc          23 of 23 items passed, 2246 s
   PASS  routing      6 of 6 items passed, 2358 s
   PASS  bench        14 of 14 items passed, 3026 s
   PASS  ir           2 of 2 items passed, 3609 s
   PASS  gatesim      20 of 20 items passed, 4844 s
   PASS  drc          3 of 3 items passed, 5341 s
   PASS  mutants      2 of 2 items passed, 5490 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 152 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS limestone_rip: 31 passed; not applicable: antenna, rebuilt, levels

Figures from its report:

.. code-block:: text

   setup_slack_func_SS_ns 0.016138     hold_slack_func_SS_ns 0.026203
   setup_slack_func_TT_ns 0.155652     hold_slack_func_TT_ns 0.021627
   setup_slack_func_FF_ns 0.214004     hold_slack_func_FF_ns 0.012247
   setup_slack_shift_SS_ns 0.475627    (shift hold as func at every corner)
   drop/VDD 0.88286 % (at most 2), 6.18 mV at g_hist[4].u_hist_bank.u_sram.u_macro (266.116, 172.176)
   drop/VSS 0.85243 % (at most 2), 5.97 mV at g_hist[5].u_hist_bank.u_sram.u_macro (266.116, 128.736)
   slew/func/SS 0 pins over; worst g_bank[13].u_bank.stage5_limit[1]$_DFF_P_/D 0.06799 ns (at most 0.08)
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   placed_cells 117748, cell_area_um2 18199.6, utilisation_pct 62.97, power_mw 123.07

The worst FF hold paths are now a crossbar and a bank scan hop (``u_hist_xbar.head_valid[4]`` at
12.2 ps, ``g_bank[16].u_bank.stage3_sample`` at 12.7 ps), where hold recovery found no slower flavour
that setup allowed.

Own scripts
-----------

From the log of ``make signoff``:

.. code-block:: text

   clock_slew_ps func slow 47.0 at u_cold_queue.g_macro\[0\].u_sram.u_macro_clock_buffer/A (35043 pins, 0 over 50 ps)
   trunk_share_pct 98.83 on M5 M6 M7 (limit 95)
   idle_ratio_pct typical 4.97 (limit 15)
   idle_ratio_pct slow 10.25 (limit 15)
   slvt_share_pct 0.77 (limit 25)
   PASS scan_shift
   model func slow: 242 pins, 844 block figures, 844 model figures, worst gap 4.3 ps at sample0_ready fall max
   PASS handoff_views: ports of the abstract, netlist, 3 SPEF and 2 SDC, 5 models within 5 ps of the block
   formal bank_parity prove: PASS in 47 s
   formal status_sticky prove: PASS in 2 s
   formal hist_bank local: PASS in 1 s
   formal hist_bank count: PASS in 831 s
   (make formal-bad: each of the 25 broken copies fails as intended)

The idle ratios in this log were read over the whole dump file, not the window alone. Over the
window they are 7.05% at SS and 4.54% typical (runs/idle_power_window.rst).

Against run 24
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Release 1.0
   * - setup at SS, func
     - 11.9 ps
     - +16.1 ps
   * - hold at FF
     - 9.7 ps
     - +12.2 ps
   * - static drop, VDD and VSS
     - 1.85%, 1.70%
     - 0.88%, 0.85%
   * - idle ratio at SS, typical
     - 10.54%, 5.01%
     - 10.25%, 4.97%
   * - worst clock edge
     - 44.6 ps
     - 47.0 ps
   * - standard cells, hold cells
     - 117,776, 4,951
     - 117,748, 5,465

DRC windows
-----------

The deck reads 120 of the die's 600 windows of 9.76 um in a run, drawn by the seed. The windows
that a run read were found from the centre of each clipped window's shapes on layer 21/0; where two
centres fell in one square of the grid they count once, so a run may have read up to three more
windows than listed. All runs below read the release build.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows read
     - Not read before
     - Violations
   * - release
     - 119
     - 119
     - 0
   * - seed1
     - 117
     - 81
     - 0
   * - seed2
     - 120
     - 54
     - 0
   * - seed3
     - 117
     - 42
     - 0
   * - seed4
     - 119
     - 26
     - 0
   * - seed5
     - 119
     - 24
     - 0
   * - seed6
     - 120
     - 12
     - 0
   * - seed7
     - 119
     - 15
     - 0
   * - seed8
     - 119
     - 10
     - 0
   * - together
     - 383 (64%)
     -
     - 0

Seeds 1 to 5 read as many windows, and as many not read before, as they did on the build of the
release candidate (commit 2279751). Seeds 6 to 8 added 37 windows, so further seeds add little.
Seeds 9 to 15, run later for release 1.1 on a clean checkout of commit 7f680be, added 29 more: 412 of
the 600 windows over 16 runs, with the 188 never read listed in runs/release_1_1.rst (section DRC
windows).
