Release 1.3
===========

Release 1.3 is the release 1.1 function with three defects mended and ``scan_en`` timed in shift,
laid out in full with release 1.2's flow settings. The RTL, model and bench changes are in
eco/rtl.patch and eco/bench.patch, which make applies to a copy of release 1.0's frozen sources
(``make r12-src``), and ``make r12-gds`` builds the copy into build/r12/flow as it built release
1.2. signoff/limestone_rip_1_3.toml signs the layout off against the locked limits alone, without
release 1.2's recovery goals. The SRAMs have a typical view only, so every slack, power and drop
figure that touches them is an estimate.

Runs 47 to 51 in ``runs.csv`` are this record's, each ``make r12-gds`` at 8 threads from synthesis
to the merged GDS, in build/r12 or a work folder of its own (``R12_DIR=...``). Run 51 is the layout
that the sign-off run, the project's scripts, the hand-off views and the DRC seeds below were run on;
``make r12-gds`` of the committed files in build/r12 rebuilt its final DEF and netlist byte for byte.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Mend
   * - Lane 1 of a pair against a sweep restamp (D1)
     - lr_bank: lane 1 of a same-cycle pair took the time of lane 0's operation, and a sweep read
       could issue between the pair's two reads and restamp lane 1's word later than that time.
     - Every sample takes the time of its own operation. The bank marks lane 1 when it carries lane
       0's page (tag, word and entry equal), and a marked hit counts age 0, bin 0, within budget.
       The register of lane 0's time is gone.
   * - Drained with a stalled cold port (D2)
     - lr_bank: a reuse report waiting in the cold buffer was part of sample_busy, which feeds
       sample activity, STATUS.drained and so the time-shift walk.
     - sample_busy is the queue, the samples in flight and the result buffer. The cold buffer stays
       in the bank's busy, which keeps its clock gate open.
   * - Error bit at a core reset (D3)
     - lr_csr_core: the reset cleared error_q with ack_q, and the fabric side takes cfg_error at its
       synchronized acknowledge, which can come before its synchronized reset.
     - error_q has no reset, like rdata_q. The request fields on the fabric side already had none,
       so no result that crosses with a qualifier changes under either reset.
   * - scan_en untimed (D4)
     - shift.sdc held scan_en at 1 by case analysis.
     - Shift times scan_en against both clocks (below).

The review of the mends (design review, section Release 1.3 repairs) found F1, a first mend of D1
that gave age 0 to any entry stamped with lane 0's time, which above shift 0 other samples of the
same tick share; the page compare replaced it before any layout was signed off. It also found F2, an
older defect that release 1.3 does not mend (below).

Tests
-----

Two runs of the patched bench are new (eco/bench_runs.txt adds them to the copy's design
description; the bench may have twelve runs, and release 1.0's ten stay):

* ``+test=restamp +seed=31`` (D1). Pages are left idle past saturation at shift 0 with IDLE_THRESHOLD
  4,095 and budgets of 4,095 and 100. In a held round a clear of all counters stalls the histogram
  so that lane 1 waits for a result slot behind its lane-0 partner while the next pass restamps its
  word; in an urgent round pairs reach idle banks around the pass's switch to urgent. It checks
  bin 31 and not bin 11 for each page and that each page is reported idle once.
* ``+test=backlog +seed=21`` (D2, then D3). With ``cold_ready`` low from the start, budgets 0 and
  the sweep paused, 1,500 pages are installed and hit once. It wants COLD_LEVEL at 515, DEFERRED_COUNT
  above 0, STATUS.drained 1 within 2,048 cycles of the last sample, and after a TIME_SHIFT write the
  walk run and both ready outputs high while ``cold_ready`` stays low. The same run then makes a
  read of 0x0080 and a write to STATUS with ``core_rst_n`` first sampled low at the core edge after
  the acknowledge and the fabric edge between the two, and wants ERROR for each.

Each test was run with the present RTL (the patched copy before the mends) and with the mended RTL,
in the simulator at three seeds each:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Test
     - Seeds
     - Before the mends
     - Mended
   * - restamp
     - 31, 32, 33
     - FAIL (22, 10, 10 errors)
     - PASS
   * - backlog, D2 part
     - 21, 22, 23
     - FAIL (2 errors each)
     - PASS
   * - refusal, D3 part
     - 11, 12, 13
     - FAIL (6, 5, 5 errors)
     - PASS
   * - backlog with refusal, as committed
     - 21
     - FAIL (7 errors)
     - PASS

Lines of the failing runs before the mends::

   held page with budget 4095 0x392a531c hit after a restamp counts 0 in bin 31 and 1 in bin 11
   STATUS.drained still 0 2060 cycles after the last sample, with 930 reports deferred and cold_ready low
   lanes still blocked 3448 cycles after a TIME_SHIFT write, STATUS 0x80, cold_ready low
   read of 0x0080 gave OKAY with data 0x00000000, core reset from 8 edges after the request

The model takes lane 1's own time and gives age 0 only on the page that lane 0 carried. With the
mended RTL and the old model, forwarding seed 4 failed (region 10 bin 3 reads 16, expected at least
17); with the changed model the ten runs of release 1.0's list pass.

scan_en in shift
----------------

With the case analysis taken out of shift.sdc, the timing of the release 1.2 layout rebuilt here
(``signoff run ... --only slack,...`` before any change to the flow) missed in shift:

.. code-block:: text

   fail setup/shift/SS: -3.5186 ns, scan_en to u_ahb_slave.u_core_reset_sync.stage1$_DFF_P_/SE; 4 of 81184 endpoints miss
   fail hold/shift/SS: -0.18513 ns, scan_en to g_bank[7].u_bank.g_cold[0].record[8]$_DFFE_PP_/SE; 1061 of 81150 endpoints miss
   fail hold/shift/FF: -0.12082 ns, scan_en to g_bank[7].u_bank.g_cold[0].record[8]$_DFFE_PP_/SE; 2766 of 81150 endpoints miss

The four setup misses are the synchronizers' first stages: the crossing bounds were written from the
clocks, so ``set_max_delay 869`` also caught ``scan_en``, whose input delay counts from the clocks.
The bounds now name their launching registers (request_q and reset_q of the slave, ack_q of the core
and the core's registered reset), which cover the same crossing paths. The hold misses are a change
of ``scan_en`` at the fabric clock's registers (46 ps) reaching core registers behind four gating
levels (413 ps): the flow repaired ``scan_en`` hold against core_clk alone. With FLOW_SCAN_FREE=both
the flow's SDC gives ``scan_en`` the fabric clock's input delay too, and hold repair found 840 ends
and put in 79 buffers for them. Release 1.0's flow keeps FLOW_SCAN_FREE=1, and its layout rebuilt
with the new SDC text is byte for byte the one built at commit fab7458 (final DEF and synthesized
netlist).

Clock transition at the SRAMs
-----------------------------

On run 48 every sign-off slack item passed, but the project's clock-transition check failed:

.. code-block:: text

   over u_cold_queue.g_macro\[0\].u_sram.u_macro/clk 61.0 ps
   over g_bank\[4\].u_bank.u_sram.u_macro/clk 51.8 ps
   clock_slew_ps func slow 61.0 at u_cold_queue.g_macro\[0\].u_sram.u_macro/clk (33782 pins, 2 over 50 ps)

Each SRAM gets its own clock buffer beside its clock pin, hung on the tap of the register tree with
the best slack, and a buffer more than 45 um from its tap's driver moves halfway to it. The cold
queue's first SRAM took a tap 116 um away, so its buffer landed at (259, 149) and drove 64 um of
wire, on M6 and M7, to the pin at (280, 192): 43.8 ps at the buffer's output and 61.7 ps at the pin
by sign-off's own extraction. Two changes were tried on that reading before the one kept:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Cold queue SRAM 0 pin, SS
     - Result
   * - buffer sized up (timer only, same wires)
     - 58.4 ps (BUFx16f), 56.2 ps (BUFx24)
     - not enough, since the wire dominates
   * - taps beyond 90 um ranked last (run 50)
     - 69.9 ps at the buffer's input
     - the buffer hung on a leaf BUFx2, dropped
   * - repeater halfway, buffer beside the pin (run 51)
     - under 48.7 ps
     - kept (flow/cts_repair.tcl, SRAM_CLOCK_REPEATERS)

With the repeaters (10 SRAMs have a far tap) the check reads 48.7 ps worst at SS, at a leaf buffer's
input, 34.3 ps at FF and 37.7 ps at typical, with no pin over 50 ps. The flow's final setup and hold
were 14.1 and 14.3 ps, as on run 48.

Other checks of the changes
---------------------------

* Four-state reset check (``make xcheck`` in the copy) passes on the mended RTL; the core's error bit,
  now without a reset, is unknown only until the first access, and the fabric side reads it only
  under its synchronized acknowledge.
* Unit proofs in the copy: all four pass on the mended lr_bank and lr_csr_core. Of the 25 broken
  copies, bank_sample_zero, which zeroed entry 1 on every sample, first hit sample_install instead of
  sample_other on the mended bank; the copy now zeroes entry 1 only where it is the other entry, and
  sample_other fails on it in both RTL trees.
* The hand-off check could not read ``scan_en``'s shift paths, which are launched at one clock's input
  delay and captured by the other clock's registers. It now takes such a figure at the capturing clock
  where the periods agree (a bad input with another period stays unreadable). The shift models carry 8
  figures more than the func models.
* Release 1.0 at the committed files: ``make gds`` rebuilt the final DEF and synthesized netlist that
  a clean clone of fab7458 built (4d705a15 and 54a3fabe by md5), before the repeater change; the
  repeaters are off in release 1.0's settings.
* The lock check, design, bench (12 runs), coverage and mutant checks pass on the patched design
  (``make r13-function``): the mutant survivors are 0, 4, 6 and 21, as on release 1.1.

Sign-off
--------

The whole sign-off run on run 51 (``signoff run signoff/limestone_rip_1_3.toml -j 4 --record`` at
commit ab26b71, 06:33 to 08:28 beside DRC seeds and the project's scripts):

.. code-block:: text

   PASS  lock, design, bench (16), coverage, mutants, gatesim (24), size, equiv, rtl, structure,
         crossings (8), frozen (6), placement, macros (15), grid, routing, power, ir, drc, lvs,
         corners (11), parasitics, slack (36), clocks (16), electrical, sdc, constrained, exceptions,
         goals, faults (scan_order, trunk_off_layers)
   N/A   antenna, rebuilt, levels, record (recording)
   figures: synth_cells=73179 die_area_um2=57166 core_area_um2=55076 cell_area_um2=17472
            wire_length_um=8.0623e+05 power_mw=122.47 period_ns=0.869 setup_slack_ns=0.017451
            hold_slack_ns=0.012467 timed_endpoints=1.3444e+05
   SIGNOFF PASS limestone_rip_1_3: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst slacks: setup at SS +17.5 ps in func (g_bank[2].u_bank.stage5_sample to u_sweep.idle_q[10]) and
+396.0 ps in shift, +158.5 and +214.1 ps at TT and FF; hold +29.8, +23.6 and +12.5 ps at SS, TT and
FF in both modes (FF: g_bank[4].u_bank.stage5_data[22] to its SRAM). Data transitions at SS 74.1 ps
worst against 80. Clock latency 366.1 ps and skew 44.9 ps at SS by sign-off's figures. The mutant
check caught 26 of 30 (survivors 0, 4, 6 and 21, the same places as before) and 20 of 20 in control
logic. A whole run started on run 48 and one on run 51 before the crossing entry covered shift were
stopped: both had failed the crossings check on the two reset levels in shift, which the timer sees
once ``scan_en`` is timed there.

The project's scripts on the same layout (``make r12-own-checks`` and, in the copy, the bad inputs,
hand-off views, broken assertion copies, unit proofs and broken proof copies) all passed: scan shift
through all 16 chains with 25,282 scan flops; clock transition 48.7 ps worst at SS, 34.3 ps at FF and
37.7 ps at typical; trunk share 98.70% on M5 to M7; idle ratio 6.74% at SS and 4.18% at typical; SLVT
share 1.06%; the clock-tree figures and the four-state reset check; the hand-off views within 3.2 ps
of the block (func and shift at SS, ``sample1_ready``); the four broken assertion copies each stopped
by its assertion; four proofs passed and 25 broken copies failed their property. ``make
r12-pin-compare`` passed on 244 pins, and the abstract LEF is byte for byte release 1.0's. The final
database check read setup 14.1 ps and hold 14.3 ps with no router DRC marker, and the final netlist
was proved equal to the patched RTL (``make r12-equiv``).

A clean clone of commit ab26b71 ran ``.ci/run`` with an empty HOME and only the system paths and
passed in 1,063 s, beside two DRC seeds; the final DEF of its full layout equals run 51's byte for byte.
A clean clone of commit edb33e5, which adds this record, passed it again in 801 s on an idle machine.

Release 1.2's goals measured on this layout: cell area 17,472 um2 (goal at most 17,400) and power
122.47 mW (goal at most 121.5, estimate), both still missed; signoff/pending gives the rows.

DRC seeds
---------

Beside the plain draw of the whole sign-off run, eight further seeds ran on run 51's layout
(``signoff run signoff/limestone_rip_1_3.toml --only drc --seed N -j 3``, N = 1 to 8, each in a
folder of its own); all nine runs passed with no violation. ``make r12-drc-windows``
(eco/drc_windows.py) counts the windows that they read: 119 in the plain draw, then 68, 52, 30, 24, 9,
11, 9 and 4 new ones, 326 of the die's 600 windows in all, and 274 never read, most of them over the
SRAM columns; runs/release_1_3_drc_windows.txt lists them.

Not checked or left open
------------------------

* The ``--release`` run of release 1.3 and its two release-only faults (lost_forward,
  unsynchronized_request) were not run: it needs a second whole run after the recorded one, and the
  machine runs one at a time. Neither fault has been seen caught on the full layout.
* A clean-checkout ``make signoff`` as one command was not run. Its parts ran on this build: the
  release 1.0 layout (rebuilt byte for byte), the full layout (rebuilt byte for byte from the
  committed files), the whole run and the scripts above.
* F2 of the review (a TIME_SHIFT write applying during a running pass) is not mended.
* The restamp test's held round depends on the specification's queue sizes and its urgent round on a
  measured switch delay; either can miss its window without failing if those change. The refusal
  part ran at fab_clk 2.0 ns only.
* The flow drops every exception that names a register when the scan swap replaces it (as in release
  1.0's flow), so the crossing bounds are not applied during the flow's repairs; sign-off reads them
  on the final netlist.
