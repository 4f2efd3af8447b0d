Clock tree, routing and GDS
===========================

These runs took the placed design at 18 banks through the clock tree, global and detailed routing,
fill, the final report and the GDS merge, with 4 threads. Runs 10 to 19 used the RTL of the placement
record (commits 87e94f4 to 91472f1 share it), runs 20 to 22 the RTL of 601c401, in which the cold
collection, the copies of ``now`` and ``pass_done`` are registered. Every run carried flow changes
that were not yet committed (marked + in ``runs.csv``). The macros have a typical view only, so every
slack here is an estimate. A full run from synthesis to GDS takes 3 to 5 minutes.

Slacks in ``runs.csv`` are those of the routed database check (``make flow-check``): extracted wires,
both corners in one session and the slow corner's derates at both, as the flow repairs them. The
figures marked sign-off view were read one corner at a time with the derates of that corner, as
sign-off reads them, on extracted wires of the final database.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
   * - Setup slack, SS, func (sign-off view)
     - +7.9 ps, no failing endpoint
   * - Hold slack, SS and FF, func and shift (sign-off view)
     - +15.4 ps and +5.4 ps
   * - Setup and hold slack, routed database check
     - +7.9 ps and +3.9 ps
   * - Standard cells (taps, fill and macros aside)
     - 116,692, 17,988 um2, 1.3% SLVT
   * - Clock buffers, hold buffers
     - 3,094 and 3,115
   * - Utilization (cells and macros over the core)
     - 62.1%
   * - Global routing
     - no overflow, 55 gcell edges over the adjusted capacity with free tracks
   * - Router DRC markers
     - 0
   * - Trunk wire on M5 to M7
     - 98.8% of 14,900 um
   * - Clock pins over 50 ps, SS
     - 6 of 34,641, worst 58.7 ps
   * - Equivalence of the routed netlist with the RTL
     - proved

The routed database check passes all eight items. The clock slew check of the project fails at the
slow corner:

.. code-block:: text

   clock_slew_ps func slow 58.7 at g_bank\[2\].u_bank.u_sram.u_macro_clock_buffer/A (34641 pins, 6 over 50 ps)
   trunk_share_pct 98.80 on M5 M6 M7 (limit 95)

SRAM clock pins
---------------

The tree builder gives macros a tree of their own, balanced apart from the registers that launch
into them. Each macro needs 50 ps of hold on every input, so its clock must arrive well before that
of its launching registers. The clock pins of the 28 SRAMs are therefore taken off their nets before
the tree is built (``flow/cts.tcl``). After the tree, each SRAM gets a clock buffer (BUFx12f) of its
own beside its clock pin, whose input taps a net of the SRAM's own gated clock (the bank gate's
output or a net behind the tree's buffers, never an inverted one and never behind another gate). For
every tap depth the tap nearest the pin is tried for all SRAMs at once, on placed wires at both
corners, and each SRAM keeps the depth with the best of its hold, its setup from the macro and its
setup into the macro plus 30 ps (``flow/cts_repair.tcl``). The credit favours hold, because a setup
miss into the macro is mended by sizing, while a hold miss costs a buffer on each of 64 data pins. A
tap whose slew at the buffer's input or at the macro exceeds 40 ps on placed wires ranks last. In
run 22 the SRAMs hang at tap depths 1 to 5 (4, 11, 8, 3 and 2 macros).

Causes and fixes
----------------

Run 10 hung each SRAM pin straight on a tree net by slack alone and inserted 14,707 hold buffers. Two
causes were read from the paths. The cold-queue SRAMs hung on the cold gate's own output, 28.8 fF on
an ICGx2, which slowed the whole cold branch (185 ps of slew at the gate, its registers 180 ps later than
the bank field's at SS). And the scan chains, stitched by location before the tree, joined registers of
different gated branches, whose skew and derate a QN to SI path meets in full: 3,173 of the 3,947
endpoints that failed hold at FF were SI pins.

Run 11 gave each SRAM a buffer of its own, so that no tree net carries a macro, and reordered each
chain after the tree by clock leaf (``flow/scan_order.tcl``). A chain keeps its flops and both ends,
a synchronizer's second stage stays behind its first, and flops of one leaf, then of sibling leaves,
follow each other. Failing SI endpoints at FF fell from 3,173 to 26 and hold buffers to 1,657.

Run 12 was the first routed database. The check found the VSS mesh cut off from the rails: the M8 VSS
strap covered an M6 VDD strap, so every stacked via from M8 down to M5 was dropped. The M8 straps now
stand one M6 step apart, both in the gap between M6 pairs (``flow/pdn.tcl``). The same check found
the top row of macros 6 nm above the core, since a macro snaps up to its M4 tracks, so the top row now
starts one M4 pitch lower (``flow/macros.tcl``). Run 13 moved the M8 straps by spacing alone and cut
off VDD instead, because the VDD strap then fell on an M6 pair. Run 14 was the first whole run to GDS.

Runs 14 to 21 searched for the SRAM buffer's place. Beside the pin, the branch from the tap to the
buffer broke 50 ps of clock slew at the buffer's input once routed. Beside the tap, or part of the way,
the wire after the buffer delayed the macro's clock and the hold buffers doubled or trebled.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - SRAM buffer
     - Hold buffers
     - Clock pins over 50 ps at SS
   * - 14
     - 87e94f4
     - BUFx6f beside the pin, slew judged at the tap
     - 2,571
     - not read (62.4 ps at the buffer's input in the sign-off view)
   * - 15
     - 87e94f4
     - BUFx12f beside the pin, slew judged at the buffer and the macro
     - 3,575
     - 6, worst 55.8 ps
   * - 16
     - 87e94f4
     - beside the tap
     - 7,930
     - 1, worst 64.2 ps
   * - 17
     - 87e94f4
     - halfway
     - 5,425
     - 0, worst 48.6 ps
   * - 18
     - 87e94f4
     - beside the pin, slew limit of 35 ps on placed wires
     - 4,681
     - 5, worst 52.9 ps
   * - 19
     - 87e94f4
     - three quarters of the way
     - 4,016
     - 4, worst 50.5 ps
   * - 20
     - 601c401
     - 20 um from the tap at most
     - 7,976
     - 3, worst 54.8 ps
   * - 21
     - 601c401
     - beside the pin
     - 3,233
     - 7, worst 60.2 ps

The buffer stays beside the pin.

Run 21 left 75.4% of the trunk wire on M5 to M7. The router's clock layers take in only the nets that
reach no register or macro clock pin, and it counts a gate's clock pin as one, so every net into a
clock gate ran on M2 to M4. Run 22 gives the 590 nets above a gate the trunk layers by query before
global routing (``flow/global_route.tcl``), which raised the share to 98.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 14
     - Run 15
     - Run 21
     - Run 22
   * - Hold buffers
     - 14,707
     - 2,571
     - 3,575
     - 3,233
     - 3,115
   * - Standard cells
     - not read
     - 114,806
     - 115,347
     - 116,949
     - 116,692
   * - Setup slack, SS (sign-off view)
     - not read
     - +9.6 ps
     - not read
     - +17.3 ps
     - +7.9 ps
   * - Hold slack, FF (sign-off view)
     - not read
     - +1.7 ps
     - not read
     - +4.5 ps
     - +5.4 ps
   * - Trunk wire on M5 to M7
     - not read
     - not read
     - not read
     - 75.4%
     - 98.8%

Not done or not checked
-----------------------

Six clock pins exceed 50 ps at SS: the inputs of four SRAM buffers (banks 2, 10, 11 and 17) and two
leaf buffers on a net that also feeds one. These SRAM clock pins lie 50 um or more from any tap of
their own clock. A second buffer at the tap, for those alone, is the next thing to try.

The flow's own drop analysis, with its default activity and the supply pins on M9, read 17.3 mV on
VDD and 21.3 mV on VSS (2.7% and 3.4% of 0.63 V), over the 2% target. Sign-off measures the drop with
the workload's activity and its own feed points, which were not run here.

``signoff run`` was not run on the routed layout. The KLayout DRC and LVS of the GDS, the V6 spacing
of the deck in particular, are unchecked. The flow's hold view applies the slow corner's late derate
at FF as well, which is 5% of the clock latency more pessimistic than sign-off and costs hold
buffers. The standard cells (116,692 with 9,644 taps and 133,977 fill cells) exceed the 113,000 at
which sign-off on this machine was last seen to fit in memory.
