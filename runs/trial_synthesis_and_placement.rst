Trial synthesis and placement
=============================

The trial runs sized the block and brought the flow to a placed design on the full RTL. Synthesis
and placement ran at 18 banks with 4 threads. Timing was read at SS (0.63 V, 100 C) with the
functional constraints as sign-off reads them: scan flops and clock gates in place, 5% OCV, the 5%
end-of-life derate, 10% more on the macros, 26 ps of setup uncertainty and ideal clocks. The macros
have a typical view only, so every slack here is an estimate.

Each run used the RTL of its commit. Runs 2 to 7 used the same RTL, which commits 62a0971 to
fa81fb7 share. Run 8 used commit 87e94f4, in which the raw reset clears only the cold output's
valid bits and the AHB slave takes a transfer in the first cycle after its reset. Every run had
flow changes that were not yet committed, and run 1 had the last-touch bank and the 18-bank sizing
uncommitted as well. A commit marked + in ``runs.csv`` carried such changes.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Banks
     - Clock gating
     - Cells
     - Registers
     - Area (um2, macros included)
     - Inferred gates
   * - 32
     - no
     - 171,990
     - 41,172
     - 50,275
     - 0
   * - 32
     - yes
     - 120,127
     - 41,172
     - 46,259
     - 2,389
   * - 18
     - no
     - 103,304
     - 24,738
     - 30,729
     - 0
   * - 18
     - yes
     - 72,803
     - 24,738
     - 28,367
     - 1,444

The figures are those of commit fa81fb7. The first trial, on the RTL before the last-touch bank was
committed, gave 171,721 cells at 32 banks (41,172 registers, 50,242 um2), 102,832 at 18 banks
without gating and 72,430 with it (24,648 registers, 28,318 um2).

The block is built at 18 banks. Sign-off fits about 110,000 synthesized cells in one level on ASAP7,
and 32 banks stay above that even with clock gating. Placement adds about 30,000 buffers, so even
the smallest bank count that the specification accepts places about 103,000 cells, the nearest to
the planned 80,000. Clock gating takes out the enable multiplexers of 17,904 register bits, which
saves 30% of the cells at 18 banks. At 18 banks the field has 3 rows of 6 columns in 3 pairs.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
   * - Synthesized cells
     - 72,824 (24,738 registers, 28,369 um2 with macros)
   * - Die
     - 291.600 x 194.400 um
   * - Core
     - 287.280 x 190.080 um (54,606 um2)
   * - Utilization (cells, taps and macros over the core)
     - 61.0%
   * - Standard cells (taps and macros aside)
     - 103,826, 16,807 um2
   * - Well taps and end caps
     - 9,622, 281 um2
   * - Macros
     - 28, 16,199 um2
   * - Worst setup slack, SS
     - +41.2 ps (TNS 0)
   * - Worst setup slack before the setup repair, SS
     - -86.3 ps (TNS -1.21 ns, 34 endpoints)
   * - Worst hold slack, SS and FF
     - +10.9 ps and -12.2 ps
   * - SLVT share
     - 3,683 cells, 3.5%
   * - Scan chains
     - 15 core chains of 1,644 or 1,645 flops, the fabric chain of 71
   * - Clock gates
     - 1,469, every ``SE`` pin on ``scan_en``

Hold is read on ideal clocks before hold repair, which belongs to the clock tree step. The shift
mode gives the same hold figures, and its setup is bounded by the crossings' 869 ps limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - RVT cells
   * - 1
     - flow as committed
     - 279.07 x 186.03
     - 68.0%
     - -636.4
     - -83.39
     - 1,049
     - 82,913
   * - 2
     - no setup repair in the floorplan
     - 279.07 x 186.03
     - 67.6%
     - -397.1
     - -12.49
     - 299
     - 62,770
   * - 3
     - RVT barred in the flow
     - 279.07 x 186.03
     - 66.9%
     - -131.6
     - -2.43
     - 65
     - 0
   * - 4
     - setup repair after placement
     - 279.07 x 186.03
     - not read
     - +38.4
     - 0
     - 0
     - 79,364
   * - 5
     - cell bars set in that repair
     - 279.07 x 186.03
     - 67.3%
     - +60.0
     - 0
     - 0
     - 0
   * - 6
     - core sized for the placed cell area
     - 291.60 x 194.40
     - 61.4%
     - +37.3
     - 0
     - 0
     - 0
   * - 7
     - ``core_rst_n`` beside ``core_clk``
     - 291.60 x 194.40
     - 60.9%
     - +43.1
     - 0
     - 0
     - 0
   * - 8
     - RTL of 87e94f4
     - 291.60 x 194.40
     - 61.0%
     - +41.2
     - 0
     - 0
     - 0

Run 5's slack is the repair step's own reading, in which ``scan_en`` is free and its setup is not
timed. The other slacks were read separately with the functional constraints as sign-off reads them.

Causes and fixes
----------------

The stock floorplan step repairs setup on the unplaced netlist, where wires are estimated by fanout
and nearly every path has slack. It moved 58,468 cells from LVT to RVT there, and placement then
missed by 636 ps on wires that RVT buffers could not drive. The floorplan repair was dropped
(``REMOVE_ABC_BUFFERS``), so that the placer works from the synthesized cells.

Timing-driven placement still repaired slew and load with RVT cells, 62,770 in all, which left
-397 ps. RVT is now barred in the flow (``FLOW_DONT_USE`` in the Makefile) until leakage recovery,
which brought the miss to -131.6 ps.

Placement repairs no setup by itself, so a setup repair now follows detailed placement
(``flow/place_repair.tcl``). The stock step sets no cell bars before that hook, so its first run
(run 4) swapped 79,364 cells to RVT. The hook now sets them. After it the placed design meets setup
with 41 to 43 ps to spare, and SLVT stays under 4% of cells.

With the die sized from the synthesized area, the placed design came out at 67.3% against 62%.
Placement grows the standard-cell area by 20% (17,138 um2 placed against 14,304 um2 synthesized with
scan flops in run 5), most of it in buffers on long and high-fanout nets. The floorplan now sizes
the core for the synthesized area times 1.20 (``PLACED_CELL_GROWTH``), plus macros and taps, at 62%.
That gives a die of 291.6 x 194.4 um, and the placed design lands at 60.9% to 61.4% in runs 6 to 8,
within the check's 2 points.

Two flow changes came from reading the failing paths. Setup from ``scan_en`` is no longer timed in
the flow, where the port is left free for hold repair. It reaches 24,738 scan flops and 1,469
gates, its setup belongs to the shift mode, and sign-off holds it at 0 in functional mode. The raw
``core_rst_n`` now enters at the centre of the south edge, because it clears ``sampleN_ready`` at
the west edge and ``cold_valid`` at the east edge in the cycle that samples it. That gained little
(-41.6 ps to -40.3 ps before repair), since four gates followed the raw reset. The RTL of run 8
clears only the cold output's valid bits from the raw reset, and these paths no longer fail there.

Paths before the setup repair
-----------------------------

The setup repair closes every path below, but each of them costs sizing and SLVT and will lose
margin to the clock tree. The figures were read on the resized placement, before the repair, and
give the worst slack in ps and the number of failing endpoints. Which of the shorter misses appear
changes from one placement to the next.

.. code-block:: text

   Startpoint: u_cold_collect.held_valid[13]$_DFF_P_
   Endpoint: u_cold_collect.push_record[26]$_DFFE_PP_
                 0.0    0.0    0.0 ^ u_cold_collect.held_valid[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               ...
     14   12.9   45.5   44.3  520.9 ^ load_slew40386/Y (BUFx4f_ASAP7_75t_L)
                               ...
                18.8    0.0  994.8 v u_cold_collect.push_record[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            -175.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - From, to
     - Run 7
     - Run 8
     - Cause
     - Proposed fix
   * - ``lr_cold_collect`` round robin to ``push_record``
     - -175.8 (29)
     - -86.3 (2)
     - Logic and wire. An 18-input round robin (prefix OR), then an 18-to-1 mux of 34 bits whose
       inputs sit beside the bank columns. More than half of the path is buffers.
     - RTL: register the grant and mux the record in the next cycle, or pick per column pair first.
       The cold path has no latency bound.
   * - ``lr_timebase`` ``now`` to the bank ages at edge 5
     - -86.9 (40)
     - -76.6 (27)
     - Wire. ``now`` fans out to 18 banks across the field ahead of a 13-bit subtract and parity.
     - RTL: let ``lr_timebase`` also drive the next value of ``now``, and give each bank pair its
       own register of it, which holds the same value in the same cycle.
   * - ``lr_bank`` edge 4 to the edge-5 ages
     - -30.5 (16)
     - met
     - Logic. Time select, 13-bit subtract and parity in one cycle.
     - RTL: the local copy of ``now`` above shortens it too.
   * - ``lr_bank`` to ``lr_csr_core.rdata_q``
     - -53.1 (1)
     - met
     - Wire. Bank state is summed across the field into the status read mux.
     - RTL: register the summaries (drained, parity error) before the read mux.
   * - ``lr_cold_collect`` and ``lr_bank`` to the cold and histogram gate enables
     - -41.1 (2)
     - met
     - Wire. Busy terms from the east and the field end in single enable flops.
     - Watch after the clock tree, where the gate's enable check loses the tree's latency.
   * - ``core_rst_n`` to ``lr_cold_queue``
     - -40.3 (20)
     - met
     - Port budget. 435 ps outside, 145 um of wire and four gates behind the raw reset.
     - Fixed in the RTL of run 8.
   * - ``lr_sweep`` ``pass_mode`` to bank arbitration
     - -24.9 (3)
     - -21.1 (4)
     - Wire. A broadcast into the arbitration and queue count.
     - RTL: a registered copy per bank pair.
   * - ``lr_csr_core`` ``idle_threshold`` to the edge-5 limit
     - -20.0 (6)
     - met
     - Wire. A broadcast into the limit adder.
     - RTL: a registered copy per bank pair.
   * - ``lr_sweep`` pass handshake, ``sequence_q`` to ``all_done_q``
     - met
     - -12.9 (1)
     - Wire. A round trip across the field in one cycle.
     - RTL: register ``pass_done`` in each bank.

The pass handshake was the worst path of runs 2 and 3 (-397.1 and -131.6 ps). Its start,
``u_sweep.sequence_q``, crosses the field to each bank, is compared with its ``done_seq``, and
comes back through an 18-input AND into ``all_done_q`` in one cycle. Registering ``pass_done`` in
the bank, on the pair clock, removes that round trip, and the sweep's guard of 4 cycles after a
toggle already covers the extra cycle.

Not checked
-----------

Clocks were ideal, so the gates' enable checks, skew, the macros' 50 ps hold and hold repair are
left to the clock tree step. Nothing was routed, so there are no overflow, DRC or wire-length figures.
``signoff run --early`` on the placed DEF of run 8 passed lock, placement (taps), sdc, constrained and
exceptions in both modes (SIGNOFF PARTIAL, the best verdict of an early run). In the shift mode
``scan_en`` holds every gate's ``SE`` high, and the flow's timer passes no clock edge through such a
gate, so the shift figures above leave out the gated registers. Power, idle ratio, clock slew and
the trunk layers were not measured.
