===========================
limestone-rip design review
===========================

The plan was reviewed before design work by reviewers who had taken no part in it and had only the
requirements and the plan. Each one looked for one kind of failure across the whole design
(ordinary operation, limits and mode changes, and the budgets), worked concrete cases through it
and reported only faults with a failing case. Findings R1 to R14 come from that review. A second
review of the revised plan found S1 to S4. The specification carries the fixes below.

Bench runs are named as the testbench names them, and flow runs by the record or check that
holds the result.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The kit's models of all three macros OR a write into the stored word. A counter at 5 plus 1
       is stored as 7, tag 0x1234 replaced by 0x00FF reads back 0x12FF, and the init walk and
       clear leave old data.
     - serious
     - The project's model of each macro, with the same name and ports, replaces the word
       and gives X on a read without chip enable. All simulations use it.
     - forwarding, aging, resets
   * - R2
     - Saturating entries at "two epochs old" made the bin depend on the sweep position. Two pages
       stamped at 2,040 and sampled at 4,106 (2,066 ticks) landed in bins 11 and 31, and one was
       falsely reported cold.
     - serious
     - One threshold on the 13-bit age in both paths. 4,096 ticks or more is bin 31 and past any
       budget, and the sweep restamps such an entry as 4,096 old. Budgets are 12 bits.
     - aging
   * - R3
     - The sweep's idle test needed the budgets of two entries per bank per visit (8 look-ups a
       cycle at shift 0), and a copy of the budgets at each bank costs 26,600 flops.
     - serious
     - The sweep compares with one IDLE_THRESHOLD register. Region budgets apply on the sample
       path, where the lane looks them up.
     - cold
   * - R4
     - A third consecutive update to one counter found the port taken by the first two writes,
       read at edge 13 and was not forwarded. A hot counter ran at half rate and stalled the lanes.
     - serious
     - An update whose counter is in flight takes no read slot and adds into the sum in flight,
       so updates to one counter proceed at one a cycle.
     - forwarding
   * - R5
     - Cold reports can outrun the output (16,384 idle pages against 2,048 cycles an epoch at
       shift 0, or ``cold_ready`` low for two epochs). A waiting sweep missed its deadline and a
       page sampled 8,210 ticks later read 18 ticks. A sweep that set the cold bit without waiting
       lost the report, and the drain after a freeze had no bound.
     - serious
     - Neither samples nor the sweep wait on the cold path. The cold bit is set only when the
       report enters the bank's cold buffer, otherwise a deferral is counted. Samples go ahead of
       the sweep until it nears its epoch deadline.
     - cold, ahb
   * - R6
     - Each reset cleared only its half of a toggle handshake. After an AHB reset alone the
       core saw a toggle and ran an access nobody issued, and a core reset in the middle of a read
       left a response that the fabric side caught at random.
     - serious
     - Each reset is synchronized into the other domain and clears that side's half. The slave
       answers ERROR to core accesses outstanding at, or issued during, either reset or the init
       walk. Minimum lengths cover the other side's synchronizer at every fab_clk period, so
       ``core_rst_n`` is low for at least 24 core cycles and at least 6 fab cycles.
     - resets
   * - R7
     - With the lane registers behind a gate whose enable is registered a cycle ahead, the first
       sample after idle was accepted with no clock edge and lost. A reset from idle saw no clock,
       so ready stayed high through the reset.
     - serious
     - Lane capture, valid and ready registers run free. The field gate opens for edge 1 from the
       valid captured at edge 0, the cold gate stays open while ``cold_valid`` is high, and all
       enables are forced on during the core reset.
     - idle, resets
   * - R8
     - A paused sweep that still ran one aging pass per epoch kept the bank field as busy as a
       running one at small shifts (idle at about 47% of full load at shift 0).
     - serious
     - While paused with no samples no pass runs and skipped epochs are counted, saturating at 3.
       The first sample after a skip waits for an exact catch-up pass.
     - idle power script, aging
   * - R9
     - The sizing rule could pick a bank count (29, 31, 18) that a mirrored 4-row field cannot
       tile, and 4 rows leave no core height at 18 banks. Placed cells also exceed synthesized
       ones by the hold buffers on about 2,800 SRAM pins, repeaters and clock buffers.
     - serious
     - The field has 3 rows up to 24 banks and 4 above, of ceil(N/rows) columns, with the last
       pair single or partly filled. The placed cell count includes those buffers.
     - trial synthesis and placement record, floorplan check in CI
   * - R10
     - A change of time shift binned old stamps at the new scale (1,000 ticks at shift 0 read as
       2^19 cycles at shift 10).
     - minor
     - A TIME_SHIFT write starts the init walk, with the lanes blocked meanwhile.
     - aging
   * - R11
     - An age of 0 ticks (one page twice within a tick, or on both lanes in one cycle) had no bin.
     - minor
     - It counts in bin 0.
     - aging
   * - R12
     - A counter can wrap in under two seconds at 2.3 G updates a second.
     - minor
     - Counters saturate at 2^32 - 1 and set a sticky overflow bit.
     - assertion on the saturating add in all bench runs, since no port can preset a counter, and
       the histogram bank and status proofs of ``make formal`` (below)
   * - R13
     - A pop and a push that meet on one cold-queue macro collide on its single port.
     - minor
     - The read has priority and the push waits a cycle.
     - cold
   * - R14
     - ``scan_en`` held to a 435 ps budget in func must reach all scan flops and SRAM enables
       across 310 um, which takes about 385 ps.
     - minor
     - ``scan_en`` is a constant 0 in func by case analysis (there is no capture mode) and is
       timed in shift.
     - signoff run --early, in both modes
   * - S1
     - The catch-up pass saturated entries only after three skipped epochs, so old entries aliased
       after one or two (a page restamped 4,096 old and sampled after one skipped epoch read a
       short interval). A sweep enabled again after skipped epochs ran no catch-up.
     - serious
     - Catch-up saturates each valid entry whose age is below the idle time, and all of them once
       the idle time reaches 4,096 ticks. Enabling the sweep with skipped epochs starts a catch-up
       pass first.
     - aging
   * - S2
     - Clearing a toggle in a one-sided reset changed its level, which the other side could take
       for a real request or response.
     - serious
     - The crossing is a four-phase level handshake whose reset level is its idle level. A falling
       request never starts an access, and after a reset the core waits to see the request low
       once before it takes one. The request fields and the result have no reset (D3).
     - resets, refusal
   * - S3
     - A TIME_SHIFT write started the walk while samples were still in the bank pipelines, so a
       word written back after the walk could carry a stamp at the old scale.
     - serious
     - The write sets shift_pending and blocks the lanes. The shift applies and the walk starts
       only when the block has drained.
     - aging
   * - S4
     - Firmware had no valid count to wait after an epoch freeze under load, because the drain
       time was not bounded.
     - serious
     - The drain is bounded from full queues with the sweep urgent, at 1,064 core cycles at 18
       banks and 1,604 at 36, and firmware waits 2,048. STATUS.drained is exact.
     - ahb

Changes after the RTL
=====================

The decisions below were taken after the RTL was written. They change the plan after its review
and are to be reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 37 18

   * - Id
     - Case
     - Change
     - Covered by
   * - C1
     - Trial synthesis gave 171,721 cells at 32 banks and 72,430 at 18 with clock gates inferred
       from register enables, against a target of about 80,000 placed cells.
     - NUM_BANKS is 18, in 3 rows of 6 columns and 3 pairs, with 28 macros. Synthesis infers
       clock gates, whose test enables go to ``scan_en``.
     - trial synthesis and placement record, floorplan check in CI, scan shift simulation
   * - C2
     - At 18 banks pages whose bank would be 18 to 31 have no bank (44% of a uniform mix).
     - They are accepted, counted in UNTRACKED_COUNT and dropped. The load on each tracked bank
       is that at 32 banks.
     - workload
   * - C3
     - The reset tree reaches the lanes two edges late, so samples accepted at R0+1 and R0+2 went
       into logic that was entering reset.
     - The port reset clears both ready registers and the cold queue at R0. A sample accepted at
       R0 is discarded.
     - resets
   * - C4
     - A sample accepted right after an epoch start that counted a skip cleared ``idle_ticks``
       before the catch-up pass read it, so the pass left old entries unsaturated.
     - Ready is low for one cycle at an epoch start that may count a skip, and a lane valid in the
       deciding cycle counts as activity of the ending epoch.
     - aging
   * - C5
     - An epoch start during a catch-up pass started no age pass, so a word visited before the
       boundary could wait three epochs.
     - An epoch start during a running pass does not restart it. An age pass that was due follows
       the running pass.
     - aging
   * - C6
     - Lane 1 of a pair that reaches one bank in one cycle is served at least a cycle after lane
       0, so the age of a same-page pair depended on the phase of the tick.
     - Lane 1 that carries lane 0's page counts age 0 on lane 0's entry (D1), so the same page on
       both lanes gives age 0 and bin 0 at every shift.
     - latency, forwarding, restamp
   * - C7
     - An invalid entry with bad parity was written back unchanged by the sweep and never flagged.
     - The sweep writes every entry with bad parity as all zero and sets STATUS.parity_error.
     - the bank and status proofs of ``make formal`` (below), since no port can corrupt an entry

Proofs
======

R12 and C7 are also proved on the units, and two survivors of the sign-off mutant check are
answered by the same proofs. Each unit is taken from rtl/ unchanged into a wrapper under formal/
that holds its properties. The SRAM behind the unit is replaced by a model, whose read data is free
in the bank proof and holds one counter at a free address in the histogram proof. Clock gates are
taken as open, which covers every gated sequence because all unit inputs are free. The reset is
applied once, at the start, so resets in traffic are left to the bench. Proofs run on the SMT
solver z3, by k-induction from reset, with lemmas on the unit's queues and pipelines that are
proved with them. ``make formal`` takes about 13 minutes at one thread, 12 of them in the count
proof of the histogram bank. ``make formal-bad`` applies each patch in formal/broken/ to a copy of
the RTL and passes only if the property that the patch breaks fails with a trace. The histogram
copies start after the reset walk, from a counter at any value (a state that enough updates
reach), because saturation cannot be reached from reset in a bounded run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Proof
     - Item
     - Properties
   * - bank_parity
     - C7
     - Every read of a last-touch word is written back three cycles later. A sweep writes every
       parity-bad entry, valid or not, as all zero, reports none of them and asserts
       ``parity_error``. A sample whose entry is invalid, another page's or parity-bad installs
       the page with valid 1, cold 0 and even parity, adds to no counter, sends no report and
       keeps the other entry of the word. The word an operation works on is the read data, or
       the word written back in the cycle after the read.
   * - status_sticky
     - R12, C7
     - STATUS.hist_overflow and STATUS.parity_error are set in the cycle after any bank reports,
       fall only two cycles after a STATUS_CLEAR write of their bit, do fall then unless a bank
       reports again, and are returned by a STATUS read. The register clock and the free-running
       clock are tied together.
   * - hist_bank (local)
     - R12
     - A counter is never written below its old value, so it saturates at 2^32 - 1 and never
       wraps. The overflow output is asserted in the cycle after every write whose sum passed
       2^32 - 1. A clear of one counter, or of all, has written it before ``access_done``, and
       ``access_done`` comes only while its request is held.
   * - hist_bank (count)
     - R12
     - Updates are counted in the order in which they reach the unit. With nothing in flight the
       counter equals the saturated sum of its updates since its last clear, in-flight and
       forwarded updates included, and a read returns every update that reached the unit before
       its request and no later one.

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Finding
     - Covered by
   * - ``lr_bank.v:417``, ``~stage4_sample`` stuck at 0 in ``stage5_zero`` (bank 10)
     - A sweep writes a parity-bad entry 0 back unchanged, against step 1 of the sweep. No port
       can create such an entry, so the bench cannot see it.
     - sweep_zero0 fails on this change at step 8 (broken copy bank_sweep_kept)
   * - ``lr_hist_bank.v:110``, ``~access_walk`` stuck at 1 in ``access_single`` (histogram
       bank 5)
     - The term is needed. Without it a clear of all counters asserts ``access_done`` two cycles
       after its walk starts, with 255 words still to clear, and a second ``access_done`` follows
       when the walk ends. At the ports this stays hidden, because the register block waits for
       all eight banks, and the mutated bank can finish its walk after the others only by the
       updates queued ahead of the clear (at most four, about ten cycles). A new histogram access
       needs the acknowledge and the next request to cross both synchronizers first, which takes
       longer. That margin is estimated from the handshake, not proved.
     - clear_done fails on this change at step 5 (broken copy hist_clear_all_early)
   * - ``lr_distribute.v:102``, bit 1 of ``budget1_q`` inverted on the hold path of ``if (hit1)``
       (column 1)
     - The mutant changes the budget that column 1's lane-1 register keeps between samples, not
       the budget that a lane-1 sample carries in, which the latency run's budget-edge hits would
       catch. The ports traced identically with and without it in 35 runs (the ten bench runs and
       25 further seeds, up to 954,000 port changes a run), and a test with budgets of 6 and 9
       (read as 4 and 11 with bit 1 inverted) on every column passed on both. No proof was run.
     - none; listed as a survivor with no port effect found
   * - ``lr_clock_gate.v:8``, the field gate's test enable stuck at 1
     - The bank field's gate never closes, so a sweep pass that starts while the field is idle runs
       one cycle early, and an idle record or a rise of ready after a catch-up pass comes a cycle
       earlier (520 cycles against 521 in the idle run). The specification gives pass timing as
       windows, not to the cycle, so no bench test can fail on it. Its cost is idle clock power,
       which the idle power script measures.
     - none; listed as a survivor that the specification's windows allow

Release 1.1 change
==================

The plan for release 1.1 (COLD_LEVEL as a functional ECO on the routed database of release 1.0) was
reviewed before the work began, and the findings below come from that review. The release 1.1 run
record gives the figures of each covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An incremental route also moves neighbouring nets and clock-trunk wires, so a bound on
       rerouted nets taken from the patch alone fails, and moved trunks shift clock arrival on
       release paths that keep only 16 ps of setup and 12 ps of FF hold.
     - serious
     - Every rerouted net is counted, the trunk nets among them are listed, and the bound on
       rerouted nets is derived from the nets whose pins the ECO changes plus the router's
       neighbours. The whole design is timed again at every corner and mode.
     - the ECO's sign-off run (frozen figures, slack at every corner and mode)
   * - E2
     - Running DRC seeds until every window with an ECO cell has been read may never end, since
       the sample favours windows with more wire and late seeds add 10 to 15 new windows each.
     - serious
     - A stated number of further seeds (eight) on the ECO layout, and the run record lists the
       windows with an ECO cell or a rerouted wire that were read and those that were not.
     - DRC seed runs on the ECO layout
   * - E3
     - Repair on the new paths upsizes a start flop that loads them, legalization moves it, and the
       frozen placement item fails. Removed dead gates fail it as well.
     - moderate
     - Start cells are dont_touch during repair and locked around every legalization, and the
       removed gates are listed under the frozen exceptions.
     - frozen check of the ECO's sign-off run (no start cell moved or resized)
   * - E4
     - Synthesizing the ECO through the release rule overwrites release 1.0's synthesized netlist,
       so release 1.0's equivalence fails and its next build uses the patched netlist.
     - moderate
     - The ECO builds in its own work folder from a patched copy of the sources, and every script
       that it runs is given that copy.
     - a clean-checkout ``make signoff`` that signs off release 1.0 after building the ECO
   * - E5
     - With only lock, design and bench in CI, one surviving mutant in the new logic drops the
       count to 25 of 30, under the bar, and lands unseen.
     - moderate
     - CI runs lock, design, bench, coverage and mutants on the ECO configuration as well.
     - CI (``make ci``)

Release 1.2 plan
================

The plan for release 1.2 (a full layout of the release 1.1 function that removes the cells layout
adds at their causes, at the same outline, pins, constraints and targets) was reviewed before it was
filed, and the findings below come from that review; the fixes are part of the plan. They are
numbered P1 to P7 here, in the order of the review. runs/release_1_2.rst gives the figures of each
covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The floorplan check holds placed utilization to 62 +- 2% of the core. With the outline fixed
       at RTL freeze, a recovery of 5 to 8% of the cell area takes release 1.2 under the band and
       fails the check on a design that keeps the outline.
     - serious
     - Release 1.2 keeps release 1.0's die and core exactly; the check holds them and reports
       release 1.2's utilization beside the freeze figure (62.5% on release 1.0's placement). The
       area goal is 17,400 um2. No padding, no shrink.
     - ``make r12-check`` on release 1.2's placement; the die-area goal of its sign-off run
   * - P2
     - A power goal of 120.0 mW beside a cell power bound of 20.5 mW disagree: from release 1.0 to
       1.1 the sign-off power moved 0.15 mW with 0.16 mW of cell power and fixed SRAM power, so 20.5
       mW of cells reads about 121.3 mW.
     - serious
     - One power goal on the sign-off figure (at most 121.5 mW, about 8% of the cells' power); the
       project's power script gives the split.
     - goals of release 1.2's sign-off run; ``make r12-power-split``
   * - P3
     - The flow places only the clock and reset pins by script and the pin placer places the rest
       from the cell placement, so a new netlist moves them, the LEF differs from release 1.0's and
       a parent cannot swap the views.
     - serious
     - Every signal pin is placed at release 1.0's position, layer and size before the timing-driven
       placement, from a pin table that a committed script writes from release 1.0's final DEF
       (flow/pin_table.py, flow/release_1_2/pins_1_0.tcl); the LEF pins are compared.
     - ``make r12-pin-compare`` (release 1.2's LEF against release 1.0's) and the hand-off view
       check of release 1.2
   * - P4
     - Release 1.0's planted faults patch rtl/ and rebuild release 1.0's netlist and layout, which
       release 1.2 never reads: copied entries pass on the wrong design, and ``--release`` on
       release 1.2 fails its faults check.
     - serious
     - Release 1.2 has fault entries of its own, each rebuilding its patched copy, netlist or layout
       from the faulted input in the fault's copy of the project; each seen caught before the
       release run.
     - the faults check of ``signoff run signoff/limestone_rip_1_2.toml``
   * - P5
     - The recovery figures are sign-off goals, so a goal that three attempts miss leaves the run
       SIGNOFF OPEN and ``--release`` cannot pass, while the plan called the job done with goals
       met or listed.
     - serious
     - Release 1.2 is released only with SIGNOFF PASS, goals included. A miss after three attempts
       stays in signoff/pending with its best figure and cause, the README gives release 1.2 as not
       signed off, and release 1.1 stays the current release.
     - release 1.2's sign-off run from a clean checkout
   * - P6
     - The plan says no margin is given away, yet a hold goal of 10 ps lies under release 1.1's
       12.2 ps at FF.
     - minor
     - Hold goal at least 12 ps; hold cells come out through the flavours and skew of their paths,
       not through margin.
     - goals of release 1.2's sign-off run
   * - P7
     - Keeping CI near 41 minutes contradicts its 30-minute aim, and the function checks of
       releases 1.1 and 1.2 would run twice on the same patched design.
     - minor
     - The frozen layouts of releases 1.0 and 1.1 move to ``make signoff``; the function checks run
       once per source set; CI aims at 30 minutes.
     - CI time on a clean clone

Release 1.3 repairs
===================

Release 1.3 mends three defects of the release 1.1 function and times ``scan_en`` in shift (D1 to
D4), in one full layout with release 1.2's flow settings. The mends were reviewed before the layout
by a reviewer who had no part in them and had the requirements, the documents and both RTL trees,
and the findings are F1 and F2. F1 is mended in release 1.3 and F2 in release 1.4, in a layout of its
own. runs/release_1_3.rst and runs/release_1_4.rst give the figures of each covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Lane 1 of a same-cycle pair took the time of lane 0's operation, while a sweep read between
       the pair's two reads could restamp its word. A saturated entry then aged 4,096 less the gap,
       counted in bin shift + 11 within budget, cleared its cold bit and was reported idle again.
     - serious
     - Every sample takes the time of its own operation. Lane 1 that carries lane 0's page is
       marked at the bank's input and counts age 0 on the entry that lane 0 wrote (C6 stands).
     - restamp
   * - D2
     - A reuse report waiting in a bank's cold buffer counted as sample activity, so with
       ``cold_ready`` low STATUS.drained stayed 0, a TIME_SHIFT write never applied and
       ``idle_ticks`` and the skip count stood still.
     - serious
     - Sample activity is the bank's queue, pipeline and result buffer. The cold buffer keeps only
       the bank's clock gate open.
     - backlog
   * - D3
     - The core reset cleared the error bit in the cycle in which it dropped the acknowledge. A
       fabric edge that saw the synchronized acknowledge before the synchronized reset took the
       cleared bit and ended a refused access with OKAY.
     - minor
     - The result (read data and error bit) has no reset and changes only when the next access is
       performed, like the request fields on the fabric side (S2 stands).
     - refusal
   * - D4
     - Shift held ``scan_en`` at 1 by case analysis, so its tree to the scan enables, clock-gate
       test enables and SRAM holds was timed in neither mode.
     - eased
     - Shift times ``scan_en`` against both clocks like its other ports. The crossing bounds name
       their launching registers instead of the clocks, so they no longer cover ``scan_en``, and
       the flow repairs the hold of a change at the fabric clock's registers into the core's.
     - slack check of the sign-off run, shift mode at three corners
   * - F1
     - The first mend of D1 gave age 0 to any entry stamped with lane 0's time. Above shift 0 other
       samples share that tick, so a lone sample's page hit by lane 1 one cycle later counted age 0
       and no reuse record where its own time gives age 1, bin 3 and a record at budget 0.
     - moderate
     - The bank marks lane 1 when it carries lane 0's page (tag, word and entry equal), which also
       leaves the read-to-age path without a stamp compare.
     - restamp; the reviewer's bank-level case at shift 3
   * - F2
     - A TIME_SHIFT write applies once the block has drained, whether or not a pass is running. The
       rest of a running pass then ages old-scale stamps at the new rate: a forced pass at shift 4
       followed by TIME_SHIFT 0 reported a page idle 123 ticks after its install, under a threshold
       of 200. The interface applies a TIME_SHIFT write to passes started after it.
     - serious
     - Mended in release 1.4. The new shift applies only when no pass is running, and no age or
       catch-up pass starts while a shift change is pending, so every pass ages at the shift that
       it started with.
     - restamp (its time-shift part); unit proofs shift_kept, pass_shift_kept and pass_after_init
