Closure at the fixed outline
============================

Runs 25 to 33 in ``runs.csv`` close the layout at the outline fixed at RTL freeze. They fix the die
in the flow settings, count the cells that layout adds by cause, time hold in the flow as sign-off
does, and restore the margin of the static IR drop. The netlist is the one of RTL d2d9ad1 in every
run (73,373 cells and 28 macros), and the assertions added later change no netlist. The macros have
a typical view only, so every slack, power and drop figure that touches them is an estimate.

Outline
-------

The floorplan took its die from each netlist's cell area times a placement growth of 1.20, so any
later change of the netlist or that factor could move it. The die and core are now given in the
flow settings as plain numbers, the figures of run 24 (292.842 x 195.210 um, core 2.16 um in), and
the floorplan check holds the placed die and core to them. Run 25 rebuilt run 24 from those
settings and matched it cell for cell (7.61 ps of setup after recovery in both). The locked limits
hold the die area between 56,900 and 58,100 um2. The square bad input of the floorplan check now
fails the die and core items too.

Cells added by layout
---------------------

``make cell-growth`` compares the stage databases with the netlist and classes every added cell by
its name and the stage that added it. Run 24 (before) and run 33 (after):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Class
     - Run 24
     - Run 33
     - Added at
   * - buffers and inverters of timing-driven placement
     - 26,378
     - 25,944
     - global placement
   * - buffers and inverters of setup repair
     - 9,881
     - 9,606
     - after placement and after the tree
   * - logic rebuilt by setup repair
     - 3,130
     - 4,046
     - after placement and after the tree
   * - hold buffers and delay cells
     - 4,951
     - 5,465
     - after the tree and after global routing
   * - clock tree and SRAM clock buffers
     - 3,316
     - 3,295
     - clock tree
   * - slew, capacitance and fanout repair
     - 751
     - 851
     - after placement
   * - port buffers
     - 154
     - 153
     - placement
   * - standard cells placed, taps and fill aside
     - 117,776
     - 117,748
     -

Timing-driven placement adds the largest class. Its buffers are for setup: at placement 75% of
them lay on nets of 16 loads or fewer, and 5,278 were inverter pairs on nets of one load. The
widest trees are the ``scan_en`` tree (1,367 cells in run 33, to 26,949 enables within the 80 ps
edge limit) and the queue records of the banks (2,652). Two settings were tried against this
class. A lower price of area against period (``set_opt_config -area_per_period 0.5``, run 28)
added no less area (18.07% against 17.66%). Placement without its repairs kept (run 29) placed
3.2% fewer cells at global routing, but the routed design missed setup by 6.65 ps, so the kept
repairs stay.

Hold at the fast corner
-----------------------

The flow read the constraints without a corner role, and a derate holds for every corner of a
session, so the fast corner carried the slow corner's end-of-life late derate of 1.1025 on the
capture clock of each hold check, where sign-off applies 1.05. On the routed run 24 that difference
moved the worst FF hold by 0.9 ps, and up to 4.8 ps at other endpoints in the repair after the
tree. The repair after the tree and after global routing now runs setup at the slow corner's
derates, hold with the clock paths at 1.05, a second hold pass at the slow corner's derates with
no margin, and setup again. The final database check judges FF hold the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold derate at FF
     - Margin
     - Hold buffers inserted
     - FF hold after routing
   * - 25
     - 1.1025 (as run 24)
     - 5 ps
     - 4,951
     - 9.1 ps (10.0 ps at 1.05)
   * - 27
     - 1.05
     - 5 ps
     - 3,490
     - 7.7 ps
   * - 30
     - 1.05
     - 8 ps
     - 5,264
     - 9.7 ps
   * - 31
     - 1.05
     - 9 ps
     - 5,146
     - 9.1 ps
   * - 33
     - 1.05
     - 10 ps
     - 5,535
     - 10.6 ps

At the margin of run 24 the exact derate saved 1,461 hold buffers, but FF hold then ended at
7.7 ps, below run 24's sign-off figure of 9.7 ps. The worst FF hold after routing lands within about
1 ps of the margin, on scan inputs whose launching flop and capture flop sit on different leaves,
so the margin is 10 ps. That costs more buffers than the derate saved, and the block ends with
more hold cells than run 24 but FF hold held at its level with a derate that sign-off shares.

Routing left the worst setup slack at 4.99 ps in run 30 and at 29.96 ps in run 26, so recovery,
which keeps 8 ps or the starting figure, would have passed a poor route on to sign-off. Below
12 ps the late paths' cells now first take the next faster flavour of their footprint. In run 30
three cells took the slack from 4.99 to 12.76 ps.

Static IR drop
--------------

Run 24 limited the M5-to-M8 via stacks to six rows of cuts for M6's width rule, and the drop rose
from 1.22% and 1.06% to 1.85% and 1.70%. The grid now has M7 straps of 0.544 um at a 10.8 um pitch,
so that each connection joins two crossing layers and no stack needs an M6 pad. With that alone the
drop was 1.41% and 1.30% (run 27), worst at the histogram and cold-queue macros of the east strip,
where even the cells read 6 to 7 mV against 1 to 4 mV in the west. The M8 and M9 straps, which
carry no signals, then went from a 21.6 to a 10.8 um pitch, which doubles the M7-to-M8 crossings
and the supply pins.

Worst region of the VDD drop map of run 27, in mV, the minimum over 20 um squares (x from 240 um,
y from 100 um up):

.. code-block:: text

   y 180   5.3  3.7  6.0
   y 160   6.0  9.7  6.9
   y 140   6.2  6.2  7.4
   y 120   6.4  9.9  6.1
   y 100   7.3  5.5  5.6
          x 240  260  280

With the M8 and M9 straps at 10.8 um (run 32, and run 33 with the same grid) the sign-off drop is
0.88% of VDD and 0.85% of VSS, under run 23's 1.22% and 1.06%. The same region of the release
layout's map, in mV:

.. code-block:: text

   y 180   4.1  4.0  2.8
   y 160   3.9  6.2  1.1
   y 140   3.3  2.2  2.6
   y 120   3.9  6.1  1.0
   y 100   3.9  2.7  1.1
          x 240  260  280

The worst points are still histogram banks 4 and 5 at x = 266 um, which draw their estimated
power through their M4 pins and the M5 straps over them. The
sign-off DRC of run 27 passed on its 120 windows with the new vias between M6, M7 and M8.

Sign-off of run 33
------------------

A whole sign-off run on run 33 passed every check but the lock, which failed because the copy of
the locked limits beside that clone predated the die-area goal. It ended:

.. code-block:: text

   setup/func/SS   0.01091 ns (at least 0)
   hold/func/FF    0.010387 ns (at least 0)
   drop/VDD 0.88286 % (at most 2), 6.18 mV at g_hist[4].u_hist_bank.u_sram.u_macro (266.116, 172.176)
   goals die_area_um2/min 57166 (at least 56900)
   SIGNOFF FAIL limestone_rip (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Hold at FF (10.4 ps) was above run 24's 9.7 ps, but setup at SS (10.9 ps) was 1.0 ps below run
24's 11.9 ps: leakage recovery had kept 8 ps on the flow's extraction, where sign-off read 2.9 ps
more, against 4.3 ps in run 24. Recovery now keeps 10 ps, and the release build of the next commit
took the same routed layout with that floor. Setup at SS rose to 16.1 ps, and hold at FF fell to
9.5 ps, 0.2 ps under run 24's figure, because the flop ``g_bank[5].u_bank.queue_head[0]`` stayed at LVT (RVT in run 33) and
its scan output reaches the next scan input sooner. The queue head registers launch the SS
critical path of the release, bank 9's to its SRAM's address (runs/release_1_0.rst).

Hold recovery and the release (runs 34 and 35)
----------------------------------------------

The release candidate's final database had 43 FF hold paths under 14 ps, and each of the 40 worst,
which were listed, ended at a scan input, a hop from one flop's QN to the next flop's SI; of the three worst, two had
nothing between the flops and one a pair of setup repair's inverters. Read in the flow on extracted
wires with the fast corner's derate, the worst was 9.59 ps, against 9.5 ps at sign-off. Hold repair
had given these paths 10 ps before routing. Before either recovery step the worst was 8.05 ps, and
leakage recovery, which moves cells by setup slack alone, raised it to 9.59 ps.

A step of the final stage (flow/hold_recovery.tcl) now runs ahead of leakage recovery: the cells on
each FF hold path under 14 ps, the launching flop included, take the next slower flavour of their
footprint where setup at SS keeps the 10 ps floor and the cell's output edge stays under 55 ps,
for up to three rounds. It adds no cell and no wire. Run 34 is the same routed layout as run 33:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 33 (release candidate 2279751)
     - Run 34 (release 1.0, 7f680be)
     - Run 24
   * - cells moved by hold recovery
     - none
     - 642 (603, 35 and 4 in three rounds)
     - none
   * - cells moved by leakage recovery
     - 100,810
     - 100,151
     - 101,444 (8 ps floor)
   * - FF hold in the flow, before and after leakage recovery
     - 8.05, 9.59 ps
     - 10.79, 11.96 ps
     -
   * - FF hold at sign-off
     - 9.5 ps
     - 12.2 ps
     - 9.7 ps
   * - setup at SS at sign-off
     - 16.1 ps
     - 16.1 ps
     - 11.9 ps
   * - idle ratio at SS, typical
     - 10.25%, 4.97%
     - 10.25%, 4.97%
     - 10.54%, 5.01%

The launching flops of the worst hops of run 33 (``g_bank[5].u_bank.queue_head[0]``,
``g_bank[6].u_bank.stage4_fields[38]``, ``g_bank[13].u_bank.stage4_sample``) took RVT. Tried
after leakage recovery instead, the step moved 7 cells and reached 10.63 ps, because leakage
recovery had spent the setup slack that the flops' own swaps need; that order was not taken. The
worst FF hold of run 34 is the scan hop into ``u_hist_xbar.head_valid[4]`` (12.2 ps), whose
launching flop keeps LVT for setup.

Run 35 rebuilt run 34 from the tree on with a hold margin of 8 ps instead of 10: the tree's hold
repair inserted 2,430 buffers instead of 2,532, hold recovery moved 655 cells, and the final
database had 117,520 cells (228 fewer) with 11.06 ps of FF hold in the flow (0.9 ps less). The
margin stays at 10 ps: the saving is under 0.2% of the cells, and run 24's count of 4,951 hold
cells is not reached either way.

A clean checkout of 7f680be then passed ``make signoff`` and ``signoff run --release``, both
SIGNOFF PASS (runs/release_1_0.rst).

Not checked
-----------

The final database check reads setup 0.9 to 5.0 ps lower than leakage recovery on the same layout
(runs 27 to 33), because 848 full-adder carry nets have no wires in its extraction and are
estimated there; it passes, and sign-off extracts on its own. The placement
buffers of timing-driven placement were not reduced: both settings tried cost setup or saved
nothing. Survivor 6's margin at the ports is estimated, not proved.
