Cold output reset, leakage recovery and clock edges
====================================================

Run 23 in ``runs.csv`` is the build of commit e030666 with the RTL of d2d9ad1. It closes three items
that the first whole sign-off run left open: gate-level simulation, the idle power ratio at the slow
corner and clock transition at the SRAM clock buffers. The macros have a typical view only, so every
slack and power figure that touches them is an estimate.

Cold output after a power-on reset
----------------------------------

The gate-level runs of the sign-off command start from random states and from all ones. From those
starts ``cold_valid`` was still high at the second edge of the core reset, and under the resets runs a
cold record whose region field did not match its page was taken. The valid bits of the cold queue
were clocked by the cold gate, whose enable register and latch hold arbitrary values at power-up. The
raw reset reaches the valid bits at the first edge only if that gate passes the edge, and the gate's
enable is forced on by the reset tree two edges later.

The three valid bits now run on the free clock with the gate's own enable as their load enable, so
they change at exactly the gated edges, and the raw reset clears them at the first edge whatever the
gate holds. The interface document now also states that the outputs are undefined before the first
edge of the power-on reset, because a handshake that seems to complete there carries no record, and
the testbench ignores it. The nine RTL runs passed, and the gate-level check passed all 18 items
(both netlists, three random starts and all ones for each run).

.. code-block:: text

   FAIL  gatesim      18 of 19 items passed, 1403 s
           fail pending/*: nothing fails under the pending row limestone_rip:gatesim: remove the row

The one failing item was the stale pending row, which was then removed.

Leakage recovery
----------------

At the slow corner (SS, 100 C) cell leakage made up 94.6% of the idle standard-cell power of run 22
(1.88 of 2.00 mW), so the idle ratio stood at 18.92% against 15%. Synthesis and repair use LVT with
some SLVT, and RVT leaks about one sixth as much as LVT at SS (INVx2: 1.9 against 12.3 nW).

A recovery step now runs on the routed database before the final report, on extracted wires at both
corners. A data cell whose worst setup slack exceeds a threshold takes the next slower flavour of the
same footprint (SLVT to LVT, LVT to RVT). The thresholds step down from 200 to 25 ps, and after each
step the cells of that step on paths below 8 ps go back. Clock-tree cells keep their flavour, so that
latency and skew stay as built, as do cells whose output edge already exceeds 55 ps, so that the
80 ps data limit stays clear. The RVT XOR2 and XNOR2 cells are not used, because their fast-corner
views lack an arc and hold through them would go untimed. The wires stay as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Cells moved to a slower flavour
     - none
     - 100,780 of 110,896 candidates
   * - LVT, RVT, SLVT cells
     - LVT with 1.34% SLVT
     - 15,473, 100,379, 1,429 (1.22% SLVT)
   * - Cell leakage at SS
     - 1.88 mW
     - 0.51 mW
   * - Standard-cell power at SS, workload and idle runs
     - 10.56 and 2.00 mW
     - 9.34 and 0.98 mW
   * - Idle ratio at SS and at the typical corner
     - 18.92% and 5.14%
     - 10.51% and 5.15%
   * - Setup slack at SS, func (sign-off slack check)
     - +7.9 ps
     - +8.5 ps
   * - Hold slack at SS and FF (sign-off slack check)
     - +15.4 and +5.4 ps
     - +19.1 and +7.7 ps

.. code-block:: text

   leakage recovery: 110896 candidate cells, worst setup slack 21.89, floor 8.00
   leakage recovery: threshold 200 ps, 72118 cells slower, 0 put back, worst setup slack 23.29
   leakage recovery: threshold 35 ps, 1714 cells slower, 21 put back, worst setup slack 8.03
   leakage recovery: threshold 25 ps, 768 cells slower, 211 put back, worst setup slack 8.03
   leakage recovery: 100780 cells in all
   idle_ratio_pct typical 5.15 (limit 15)
   idle_ratio_pct slow 10.51 (limit 15)

Clock edges at the SRAM clock buffers
-------------------------------------

In run 22, six clock pins exceeded 50 ps at SS (worst 58.7 ps), four of them on the inputs of SRAM
clock buffers that lay 50 um or more from a tap of their own gated clock, and two on leaf buffers of
the tree at 50.1 and 50.3 ps. A buffer whose tap driver is over 45 um away is now placed halfway to
that driver (13 of the 28), and the tree builder and its net repair aim at 40 ps on estimated wires.
The worst clock edge is now 46.2 ps at SS, at the clock pin of a cold-queue macro, and no pin of either
mode exceeds 50 ps at any corner. Trunk wire on M5 to M7 stays at 98.7%.

.. code-block:: text

   clock_slew_ps func slow 46.2 at u_cold_queue.g_macro\[0\].u_sram.u_macro/clk (35225 pins, 0 over 50 ps)
   PASS clock_slew
   trunk_share_pct 98.73 on M5 M6 M7 (limit 95)

The sign-off slack, electrical and corner checks passed on this build (36, 13 and 11 items). The
routed database check gave +4.4 ps setup and +6.9 ps hold with both corners in one session, no
unrouted net and no router DRC marker, and the final netlist was proved equal to the RTL.
