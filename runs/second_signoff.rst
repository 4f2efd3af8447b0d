Second whole sign-off run
=========================

Two whole runs of the sign-off command followed the fixes of run 23. The first ran on the layout of
run 23 (commit e030666) and found the supply via stacks too tall for M6. The second ran with
``--record`` on the layout of run 24 (commit 23e6c62, RTL of d2d9ad1), after the via stacks were
limited, with the bench of commit 04196aa. Every slack and power figure that touches the SRAMs is an
estimate, because their timing and power views are typical only.

Run on the layout of run 23
---------------------------

All checks but two passed, gate-level simulation among them (18 of 18). The testbench was being
extended while this run went on, so its bench, coverage, gate-level and mutant results are not
counted here. The DRC deck, run on 120 of the die's 600 windows, found two rules broken that stock
blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3564 s
           fail rule/M6.W.2: 174 of 'Max. vertical width of M6 : 640nm' at (186.06, 118.76) ...
           fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Each marker was 0.054 by 1.536 um on an M5 supply strap, under an M8 strap. The M8 mesh lands on the
M5 straps through stacked vias, since M6 and M8 both run east-west, and the stack's M6 and M7 pads
spanned the whole 1.6 um height of the M8 strap, over M6's 640 nm width limit. The stacks now take
six rows of cuts at most (``-max_rows 6``), and a DRC-only run on the rebuilt layout passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 782 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others

Recorded run on the layout of run 24
------------------------------------

The recorded run (``signoff run signoff/limestone_rip.toml -j 8 --record``) passed 28 checks. Its
frozen check could not run, because the start database's DEF had not been written (``make signoff``
writes it, a bare ``signoff run`` does not), so a further whole run was made, described at the end.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL limestone_rip (not signed off): 28 passed; failed: frozen; not applicable:
   antenna, rebuilt, levels, faults, record

.. list-table:: Slack in the sign-off view (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 0.0119
     - 0.1527
     - 0.2087
     - 0.0286
     - 0.0181
     - 0.0097
   * - shift
     - 0.4715
     - 0.6132
     - 0.6823
     - 0.0286
     - 0.0181
     - 0.0097

The static drop rose from 1.22% and 1.09% (run 23) to 1.85% and 1.70% of the supply on VDD and VSS,
since the stacks from M8 to M5 now have six rows of cuts where they had up to twenty. Both stay under
the 2% limit, with little margin, and both are estimates because the SRAM power is the figure the
limits state.

Four mutants survive. By a reading of the RTL, not a proof, two change nothing at the ports: a
lane-1 budget register's hold path, which alters the register only while no request uses it, and
the zero flag that a sweep sets on parity-bad entries, which no port can create. A clock gate's
test enable held high changes power only. The single-access path of a histogram bank during a
clear-all walk had no effect at the ports in any test that was tried.

The project's own scripts ran on the same layout (``make -k own-checks own-checks-bad xcheck
xcheck-bad`` and ``make idle-power``), and each also failed on its bad input as intended:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on run 24
   * - scan shift through all 16 chains of the final netlist
     - passed, no chain with an error
   * - four-state reset check (no control output unknown after reset)
     - passed
   * - clock transition at every tree pin, 3 corners, both modes
     - passed, 44.6 ps worst (SS, at the clock pin of the bank 13 SRAM)
   * - trunk wire on M5 to M7
     - passed, 98.65%
   * - idle over full-load standard-cell power
     - passed, 10.54% at SS (0.984 of 9.330 mW), 5.01% typical
   * - SLVT share
     - passed, 1.45%
   * - equivalence of the final netlist with the RTL (``make equiv``)
     - proved, with scan_en at 0 and the scan outputs left out

The frozen check compares the final layout with the routed database ahead of leakage recovery.
On run 23 it passed (ports, logic, placement, clock tree, pins and outline unchanged, 100,477 cells
resized). On run 24 it passed in the whole run below.

Whole run on the layout of run 24
---------------------------------

With the start DEF written, a whole run without ``--record`` on the same layout and commits compared
its figures with the record and passed every check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS limestone_rip: 30 passed

Antenna (the kit has no antenna rules), rebuilt (no view is committed), levels (the block is flat)
and faults (no fault of the project's own is listed) do not apply.
