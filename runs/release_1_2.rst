Release 1.2
===========

Release 1.2 is a full layout of the release 1.1 function: the frozen RTL with eco/rtl.patch, and the
model and bench with eco/bench.patch, as the ECO of release 1.1 builds them. It keeps release 1.0's
outline, pins, constraints and specification targets and aims to remove at their causes the cells that
layout adds. ``make r12-gds`` makes the patched copy in build/r12/src (as ``make eco`` makes its own)
and builds it into build/r12/flow with release 1.2's flow settings (flow/release_1_2/config.mk) and
hooks; ``make gds`` and ``make eco`` still build releases 1.0 and 1.1. signoff/limestone_rip_1_2.toml
signs it off against the same locked limits, with goals on cell area, power, setup and hold. The SRAMs
have a typical view only, so every slack, power and drop figure that touches them is an estimate.

Runs 37 to 46 in ``runs.csv`` are this record's. Runs 37 to 45 each ran the whole flow from synthesis
to the merged GDS at 8 threads in a work folder of its own (build/r12/NAME, ``make r12-gds
R12_WORK=...``). Run 46 is ``make r12-gds`` of the committed settings (run 43's) at commit 71b5918,
whose final DEF equals run 43's byte for byte; it is the layout that the whole sign-off run, the
project's scripts, the hand-off views and the DRC seeds below were run on.

What is held
------------

* Function: rtl/, tb/, model/lr_model.sv and the two patches are locked; release 1.2 reads them through
  the patched copy and changes none of them.
* Outline: die 292.842 x 195.210 um and core 2.160 um in, from release 1.0's flow settings, which
  release 1.2's settings include. The floorplan check (``make r12-check``) holds the die, core,
  keep-outs, pin sides, macro orientation, chains and layers as for release 1.0, and reports the
  utilization beside the RTL-freeze figure instead of holding it to the 62 +- 2% band.
* Pins: flow/pin_table.py writes every signal pin of release 1.0's final DEF (242 pins: name,
  direction, layer, centre and size) into flow/release_1_2/pins_1_0.tcl (``make pin-table``, the
  table is committed as the script's output). Release 1.2 places them all with ``place_pin`` right
  after the placement without pins and ahead of the scan stitch and the timing-driven placement
  (flow/release_1_2/place_skip_io.tcl); a port missing from the table, a row that names no port or a
  direction that differs stops the flow. The pin placer then finds no pin to place. On release 1.0's
  database each pin landed on its DEF shape.
* Releases 1.0 and 1.1: the scripts that they share with release 1.2 gained options that only release
  1.2 sets (HOLD_SECOND_PASS_MARGIN, HOLD_REPAIR_AFTER_CTS, SETUP_REPAIR_ARGS, SETUP_SIZES_FIRST,
  FLAVOUR_BEFORE_HOLD, LEAKAGE_RECOVERY_FLOOR and _TARGET, the synthesis effort and clock gate), and
  leakage recovery's swaps moved into procedures (flow/recovery_procs.tcl) with the same order and
  messages. After these changes ``make gds`` rebuilt release 1.0 from synthesis with the same
  synthesized netlist, final DEF and final netlist as before, byte for byte, and ``make eco`` found
  every input of the ECO unchanged and rebuilt nothing.

Diagnosis
---------

Run 37 is the plain layout of the release 1.1 function at release 1.0's settings (the patched copy
built by release 1.0's rules), the baseline that every gain is measured against. ``make cell-growth``
classes the cells that layout adds, and ``make r12-diagnosis`` (flow/release_1_2/added_cells.tcl,
hold_cells.tcl and diagnose.py) tells what each added cell buys on the routed layout: the worst setup
slack at SS through its output, its loads, whether it is an inverter that drives one inverter alone,
and for each end that hold cells pad, the hold cells on the way, their delay, the end's hold slack at
FF and the clock arrivals of its launch and capture registers.

.. list-table:: Run 37, added cells by what they buy (worst setup slack through the cell at SS, ps)
   :header-rows: 1
   :widths: 28 10 10 10 8 8 8 9 9

   * - Class
     - Cells
     - Inverter pairs
     - Sole load of its driver
     - < 16
     - 16-50
     - 50-100
     - 100-200
     - >= 200
   * - buffers and inverters of timing-driven placement
     - 26,139
     - 6,794
     - 12,086
     - 1,259
     - 4,112
     - 2,665
     - 4,627
     - 11,795
   * - buffers and inverters of setup repair
     - 9,480
     - 3,443
     - 6,214
     - 298
     - 1,051
     - 673
     - 1,125
     - 6,161
   * - logic rebuilt by setup repair
     - 3,604
     - 11
     - 1,090
     - 543
     - 1,258
     - 325
     - 395
     - 1,083
   * - hold cells
     - 2,993
     -
     - 1,920
     - 95
     - 528
     - 222
     - 236
     - 1,909
   * - slew, load and fanout repair
     - 819
     -
     - 386
     - 35
     - 138
     - 77
     - 163
     - 346

What the reports show, and what was read:

* Buffers of the timing-driven placement. The placement's repair added 15 to 16% of the cell area in
  every run (GPL-0107), whether kept from overflow 0.3 or only from 0.2. 16,400 of its 26,139 cells end
  on paths with 100 ps of setup or more, but they are not spare: taking out the 8,635 plain buffers
  of run 37's placed design left 4,210 slew violations, and repair put 7,253 buffers back
  (trial on the placed database). The one widest net is ``scan_en`` (1,913 cells to 26,949 enables at
  an 80 ps edge); otherwise 15,988 nets carry 2 to 30 repeaters each. Most are repeaters that hold
  the 80 ps data transition at SS over the wires of a placement that spreads the cells evenly over
  the whole core (layout picture, density map).
* Buffers of setup repair. After the tree, setup fell from +37 to +40 ps (ideal clocks) to -86 to
  -183 ps on 243 to 277 ends, the worst being the enables of inferred clock gates and SRAM addresses,
  and the repair put in 6,378 to 7,514 buffers in one pass (RSZ-9969: all cells are sized together
  for the failing ends, most on paths that met). On an inferred gate the enable is timed against the
  gate's own clock, which the tree brings about 55 ps ahead of its registers (the gate and its
  buffer, with the tree balanced to the registers), and the gate's setup at SS is 45 to 60 ps.
* Hold cells. They pad SRAM write-data and address pins (the macros' 50 ps hold), data ends such as
  the cold collector's held records from the banks' cold records, and scan hops. The launch and
  capture clocks of these ends are within 10 ps in most cases (skew is not the cause). The ends'
  hold slack at the end of the flow exceeded what the hold cells added by 15 to 26 ps in the median
  (run 37: scan, SRAM and data ends), because leakage recovery slows 95,000 cells after routing, long after hold was repaired on fast
  flavours. And at a margin of 0 the second hold pass still padded 785 to 865 ends that met hold
  (RSZ-9495: 1,093 to 1,502 cells after global routing).
* Leakage recovery still earns its place: with the idle ratio read over the right window (7.05 to
  7.26% at SS against 15%), the recovery's setup cost is the floor that it keeps, and it is release
  1.2's largest lever on leakage. Its floor rose from 10 to 14 ps for the 16 ps setup goal.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 7 43 50

   * - Run
     - Change, and the report line that justified it
     - Result
   * - 37
     - baseline: release 1.0's settings on the release 1.1 function
     - 115,335 placed cells; sign-off setup +13.0 ps, hold +11.05 ps, 123.11 mW
   * - 38
     - attempt 1: pins from release 1.0's table; synthesis at high effort (the netlist missed the
       clock by 42.5 ps by the synthesis estimate); the placement's repair kept only from overflow
       0.2 (GPL-0107); the second hold pass just under a 0 margin (RSZ-9495); leakage recovery's floor
       14 ps and start 16 ps
     - 112,180 cells; 1,444 to 498 hold cells after global routing; the placement's repair came at
       0.2 with the same area; sign-off setup +17.2 ps, hold +9.67 ps, 122.39 mW
   * - 39
     - attempt 2: hold repaired after global routing alone (hold cells after the tree added 16 ps in
       the median to data ends with 38 ps of slack at the end); placement density 0.75 (placed wire
       -8.5% in a trial)
     - 110,965 cells; hold cells after global routing 3,344, as many as before; density gave 1,000
       fewer tree-repair buffers
   * - 40
     - attempt 3: slower flavours ahead of hold repair on the global routes (FLAVOUR_BEFORE_HOLD:
       the same swaps as leakage recovery, from 200 down to 70 ps of setup slack, floor 30 ps)
     - 86,367 cells slower before hold repair, 1,770 hold cells after global routing (3,344 in run
       39); 109,107 cells; sign-off setup +17.15 ps, hold +9.45 ps, 121.90 mW
   * - 41
     - attempt 4: none of the placement's repair kept; inferred clock gates as the SLVT x2 gate
       (about 10 ps less enable setup)
     - stopped after the tree: the resize put in 14,159 buffers for 8,980 slew violations and the
       tree's setup repair 19,096 (6,494 in run 39); the worst gate enable after the tree 177 ps
       short against 183 ps; both changes dropped
   * - 42
     - attempt 5: run 40 with a 13 ps hold margin (fast-corner hold ended at 9.7 to 9.9 ps at a 10 ps
       margin, a scan hop from QN to SI)
     - 109,178 cells, 71 more hold cells than run 40; fast-corner hold 11.89 ps in the flow
   * - 43
     - attempt 6: 16 ps hold margin; setup repair by sizes, pin swaps and flavours ahead of buffers
       (SETUP_SIZES_FIRST; 1% SLVT against its 25% cap)
     - 109,792 cells; sizes first resized 10,244 cells and left the tree's buffers at 6,538; sign-off
       setup +18.6 ps, hold +14.3 ps, 121.97 mW
   * - 44
     - attempt 7: setup slack beyond the target given to area and power (set_opt_config
       -spend_slack; 70,000 cells had over 200 ps)
     - 109,359 cells, 86 um2 less than run 43, but a tree of 3,388 cells against 2,863; sign-off
       setup +18.8 ps, hold +13.9 ps, 122.36 mW; left off
   * - 45
     - attempt 8: leaf clusters of up to 24 sinks (a trial on run 43's placement built 2,605 clock
       buffers against 2,859; the clock is 36% of the cells' power)
     - 110,075 cells; 2,609 clock cells against 2,863 in run 43; cells' power at SS and full load 21.29
       mW against 22.54 in release 1.1 (``make r12-power-split``); whole sign-off run: setup +11.97
       ps and hold +11.71 ps, under their goals, 121.62 mW; dropped, and release 1.2 keeps run 43's
       settings

Tried beside the runs and not taken: ``repair_timing -few_cells`` after the tree (no change at a
183 ps miss), skew on purpose in the tree (``-useful_skew 40``: CTS-0911, nothing to gain), the
tree balanced without the gates' insertion delay (skew 495 ps), a 46 ps clock transition aim
(2,978 clock buffers, worse setup after the tree) and ``repair_timing -recover_power`` on the placed
design (no change).

Run 45 is built from commit 151b33c by ``make r12-gds``; a rebuild from that commit (with the config
file's comment as committed) gave the same final DEF and netlist as the run, byte for byte. It had a
whole sign-off run, the project's scripts, the hand-off views and DRC seeds 1 to 4 (their figures
stand in this record as committed at 6c45e0e). Its clusters cost setup and hold, so commit 5432a38 returns the settings to run
43's. Run 46 rebuilt those settings at commit 71b5918 with the same final DEF as run 43, and a clean
clone of that commit built release 1.2 with the same final DEF and netlist again.

Added cells, before and after
-----------------------------

.. list-table:: Cells that layout adds, by class (``make cell-growth``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Release 1.0 (run 33)
     - Baseline (run 37)
     - Release 1.2 (run 46)
     - Added at (run 46)
   * - netlist cells
     - 68,416
     - 68,788
     - 69,174
     - synthesis
   * - buffers and inverters of timing-driven placement
     - 25,944
     - 26,139
     - 22,104
     - global placement
   * - buffers and inverters of setup repair
     - 9,606
     - 9,480
     - 8,824
     - 2,364 after placement, 6,460 after the tree
   * - logic rebuilt by setup repair
     - 4,046
     - 3,604
     - 2,933
     - 1,621 after placement, 1,143 after the tree, 169 on global routes
   * - hold cells
     - 5,465
     - 2,993
     - 2,585
     - 41 after placement, 131 after the tree, 2,413 on global routes, at a 16 ps margin
   * - clock tree and SRAM clock buffers
     - 3,295
     - 3,343
     - 2,891
     - clock tree
   * - slew, load and fanout repair
     - 851
     - 819
     - 1,074
     - 1,070 in the resize after placement, 4 on global routes
   * - port buffers
     - 153
     - 169
     - 207
     - placement
   * - placed standard cells, taps, fill and decap aside
     - 117,748
     - 115,335
     - 109,792
     -

Release 1.1 adds 1,757 and removes 402 cells on release 1.0's layout (119,103). Against it, release
1.2 (run 46) places 9,311 fewer cells (7.8%) and 3.6% less cell area (17,661 against 18,318 um2 by
sign-off's count; an earlier version of this record said 5% for run 45, whose figure was 3.5%). The
netlist itself is 386 cells larger than the baseline's, since synthesis at high effort trades cells
for speed. On run 46's routed layout (``make r12-diagnosis``) 13,822 of the placement's 22,104
buffers and inverters still end on paths with 100 ps of setup or more, 10,405 drive one load and
4,607 are inverter pairs. The hold cells pad 466 SRAM pins (827 cells), 561 data ends (1,039 cells)
and 706 scan hops (796 cells; 462 of those hops are between flops on one clock net, padded to the
16 ps margin); the ends' median hold slack at the end of the flow is 35.1, 44.6 and 30.7 ps.

Power split
-----------

``make r12-power-split`` (flow/release_1_2/power_split.tcl) reads the parasitics and the full-load
and idle activity of ``make idle-power`` on each layout, at SS and typical. The SRAMs' power is their
Liberty's, at the typical view, an estimate. Figures in mW; release 1.1 is its ECO layout (run 36),
release 1.2 is run 46 (run 45's figures stand in this record as committed at 6c45e0e).

.. list-table:: Full load (workload window) and idle, SS
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Group
     - Release 1.1 full
     - Release 1.2 full
     - Release 1.1 idle
     - Release 1.2 idle
   * - standard cells, all
     - 22.54
     - 21.59
     - 1.64
     - 1.46
   * - clock network (internal, switching, leakage)
     - 8.14 (3.52, 4.48, 0.14)
     - 7.54 (3.20, 4.21, 0.13)
     - 0.48
     - 0.42
   * - registers
     - 8.21 (7.74, 0.35, 0.12)
     - 8.21 (7.74, 0.35, 0.12)
     - 0.31
     - 0.31
   * - combinational
     - 6.19 (2.07, 3.78, 0.35)
     - 5.85 (1.91, 3.59, 0.34)
     - 0.85
     - 0.73
   * - SRAMs (estimate)
     - 67.03
     - 67.02
     - 3.61
     - 3.61
   * - RVT cells: count, dynamic, leakage
     - 100,348; 12.14; 0.21
     - 94,137; 11.91; 0.21
     - 0.62; 0.23
     - 0.49; 0.22
   * - LVT cells: count, dynamic, leakage
     - 17,510; 9.68; 0.30
     - 13,371; 8.86; 0.26
     - 0.34; 0.35
     - 0.32; 0.29
   * - SLVT cells: count, dynamic, leakage
     - 1,245; 0.11; 0.09
     - 2,256; 0.23; 0.13
     - 0.00; 0.11
     - 0.00; 0.14

At typical the standard cells take 27.63 mW at full load in release 1.1 and 26.44 mW in release
1.2. The cells' full-load power fell by 0.95 mW at SS (4.2%): 0.60 mW in the clock network, whose
tree and SRAM clock buffers number 2,891 against 3,295, and 0.34 mW in the combinational cells, with
fewer repeaters; the registers' power is unchanged. The idle ratios are 6.77% at SS and 4.09% at
typical (``make idle-power`` in ``make r12-own-checks``), against 7.26% and 4.57% in release 1.1.

Misses and their causes
-----------------------

Eight attempts changed what causes the added cells, each with the report line behind it, and judged
each at placement, after the tree or at the end of the flow. Three targets stay missed:

* Placed standard cells: 109,792 in run 46 (run 43's settings) against at most 105,000 (best:
  109,107 in run 40, whose hold missed its goal). The repeaters that hold the 80 ps data transition at SS over this floorplan's wires make
  up 22,000 cells, and taking them out brings back as many through the resize or the tree's repair
  (runs 37 and 41); after the tree the enables of the inferred clock gates, timed against a gate clock
  that the tree brings about 55 ps ahead of its registers, and the SRAM addresses miss by up to 183
  ps and take 6,200 to 7,500 buffers; and the SRAMs' 50 ps hold takes 1,100 hold cells. The causes
  left are the macro arrangement, which sets the wires between lanes, banks and histogram banks, and
  the clock-gating structure, and each is a change of the plan that this release did not make.
* Cell area: 17,661 um2 in run 46's whole sign-off run against at most 17,400 um2 (best 17,604 um2
  in run 40, whose hold missed): the same cells as above; synthesis at high effort also made the
  netlist 386 cells larger than the baseline's.
* Power: 121.97 mW in run 46's whole sign-off run against at most 121.5 mW (estimate; best 121.62
  mW in run 45, which missed setup and hold): the clock network is over a third of the cells'
  power, and the rest goes to the same repeaters.

signoff/pending lists the missed goals of release 1.2's sign-off run, each with its best figure and
cause, and the README gives release 1.2 as not signed off.

Sign-off
--------

The whole sign-off run on run 46 (``signoff run signoff/limestone_rip_1_2.toml -j 4 --record`` at
commit 71b5918, 13:06 to 14:55 beside DRC seeds and the project's scripts):

.. code-block:: text

   PASS  lock, design, bench (14), coverage, mutants, gatesim (20), size, equiv, rtl, structure,
         crossings, frozen (6), placement, macros (15), grid, routing, power, ir, drc, lvs,
         corners (11), parasitics, slack (36), clocks (16), electrical, sdc, constrained, exceptions,
         faults (scan_order, trunk_off_layers)
   N/A   antenna, rebuilt, levels, record (recording)
   OPEN  goals        5 of 7 items passed
         fail cell_area_um2: 17661 (at most 17400) [open: ...]
         fail power_mw: 121.97 (at most 121.5) [open: ...]
   figures: synth_cells=72995 die_area_um2=57166 core_area_um2=55076 cell_area_um2=17661
            wire_length_um=7.9028e+05 power_mw=121.97 period_ns=0.869 setup_slack_ns=0.018555
            hold_slack_ns=0.014263 timed_endpoints=1.0858e+05
   SIGNOFF OPEN limestone_rip_1_2 (not signed off): 29 passed; open: goals; not applicable:
         antenna, rebuilt, levels, record

SIGNOFF OPEN means that all that failed is on the pending list: the cell-area and power goals. The
setup and hold goals pass. Worst slacks of run 46: setup at SS +18.56 ps (u_cold_queue.write_pointer[0]
to u_cold_collect.held_valid[13]), at TT and FF +164.9 and +218.7 ps; hold +23.4, +23.5 and +14.3 ps
at SS, TT and FF (FF: g_bank[10].u_bank.stage5_limit[2] to stage5_limit[6], and a bank's queue record
to the next record at the same slack). Data transitions at SS 70.8 ps worst against 80; IR drop
0.88% (estimate); clock latency 363.5 ps and skew 40 ps at SS by sign-off's figures; no DRC
violation on the plain draw's windows. runs/signoff.csv holds these figures. The whole run on
run 45 (commit 151b33c) had ended in SIGNOFF FAIL on goals, with setup +11.97 ps and hold +11.71 ps
under theirs as well.

The project's scripts on run 46 (``make r12-own-checks``, 19 lines, all PASS): scan shift through all
16 chains with 25,498 scan flops; clock transition 46.1 ps worst at SS (an SRAM clock pin; 0 of
34,262 pins over 50 ps; 36.3 ps at FF, 39.5 ps at typical); trunk share 98.59% on M5 to M7; idle
ratio 6.77% at SS and 4.09% at typical; SLVT share 2.06% (2,256 cells); the clock-tree figures (for
core_clk at SS: register skew 46.9 ps, with the SRAMs 133.8 ps) and the four-state reset check
passed. ``make r12-handoff-check`` passed with a worst gap of 3.6 ps between the models and the block
(func and shift at SS, ``sample0_ready``), each view written in a session of its own corner and mode
from an SDC without ``set_driving_cell``; ``make r12-pin-compare`` passed on 244 pins, and the
abstract LEF is byte for byte release 1.0's. ``make r12-check`` (in CI) holds the die, core,
keep-outs, pins, macros, chains and layers and reports the utilization. The equivalence proof of
release 1.2's final netlist with the patched RTL passes in CI.

The final database check (``make r12-flow-check``) read setup 13.9 ps and fast-corner hold 7.3 ps
on run 46, where sign-off read +18.56 and +14.3 ps. The hold gap is one path, add_join[4] of
histogram bank 4 to its SRAM's write-data pin, through a full adder whose CI-to-SN arc the router's
timer reads at -8.4 ps and OpenROAD's timer at +12.6 ps on the same parasitics and constraints (the
fast library's table has no entry under 11.5 ps): OpenROAD reads that path at +28.1 ps
(tools/log_excerpts.rst). ``make r12-hold-timers`` (flow/release_1_2/hold_timers.tcl and
compare_hold.py) times the ends that hold cells pad again in OpenROAD's timer, on the flow's own
parasitics: of run 46's 1,733 padded ends, 1,554 have a hold path in both timers, and OpenROAD read
their fast-corner slack within 1 ps of the router's at 1,506 and 5 to 7.7 ps higher at 25 (21 SRAM
pins and 4 data ends; median difference 0.0 ps). So the arc leaves the router's hold repair close to
sign-off's timer on the padded ends and costs at most the padding of those 25. The setup gap of the
check (13.9 against 18.56 ps) was not looked into.

A clean clone of commit 51d5a1c ran ``.ci/run`` with an empty HOME and only the system paths and
passed in 9 min 54 s, on a machine with no other run (19 min 29 s at commit 5432a38 beside other
runs); its release 1.2 layout read the same final database figures as run 46 (setup 13.9 ps, hold
7.3 ps in the check above) and its final netlist was proved equal to the patched RTL.

The faults entries of release 1.2 that run only with ``--release`` (lost_forward and
unsynchronized_request) were not run: ``--release`` fails on any open item, so its run of release
1.2 can't pass while the two goals stay open, and this stop gave the machine's one whole run at a
time to release 1.0's and 1.1's sign-off from a clean clone instead. Neither fault has been seen
caught yet.

DRC seeds
---------

Beside the plain draw of the whole sign-off run, eight further seeds ran on run 46's layout
(``signoff run signoff/limestone_rip_1_2.toml --only drc --seed N -j 3``, N = 1 to 8, each in a
folder of its own); all nine runs passed with no violation. ``make r12-drc-windows``
(eco/drc_windows.py) counts the windows that they read: 119 in the plain draw, then 70, 46, 30, 24,
15, 11, 10 and 6 new ones, 331 of the die's 600 windows in all, and 269 never read, most of them over
the SRAM columns; runs/release_1_2_drc_windows.txt lists them. The draws of seeds 1 to 4 on run 45's
layout had been clean too.

Not checked or left open
------------------------

* Release 1.2 is not signed off: its whole sign-off run ended in SIGNOFF OPEN on the cell-area and
  power goals, and the placed-cell goal is missed too, after eight attempts (above, signoff/pending).
* Its ``--release`` run, and with it the two release-only faults (lost_forward and
  unsynchronized_request), has not been run.
* A clean-checkout ``make signoff`` of all three releases has not been run as one command. A clean
  clone of commit 71b5918 built all three layouts with the same final DEFs and netlists as the
  local builds that were signed off (release 1.0 and 1.1) or had the whole run (release 1.2, run
  46), and its sign-off targets for releases 1.0 and 1.1 ended in SIGNOFF PASS (README); release
  1.2's whole run in it was not repeated.
* The router's timer reads a full adder's CI-to-SN arc 21 ps faster at FF than OpenROAD's (above);
  the two timers were compared on the hold-padded ends only, not on setup.
* The diagnosis script's count of hold ends whose launch and capture share a clock net reads the
  clock net at each register's clock pin, so it counts only registers under one leaf buffer.
