Release 1.4
===========

Release 1.4 is release 1.3 with review finding F2 mended: a TIME_SHIFT write that arrived while a
pass was running applied as soon as the block had drained, and the rest of the pass took its ages at
the new rate. The mend is in eco/rtl.patch, the bench part in eco/bench.patch, and the layout is a new
run of release 1.3's flow and settings (``make r12-gds``), signed off by
signoff/limestone_rip_1_4.toml at the locked limits. The SRAMs have a typical view only, so every
slack, power and drop figure that touches them is an estimate.

Defect and mend
---------------

On release 1.3's RTL, shift_apply in lr_csr_core waited for the drain alone (shift_pending_q,
shift_settled, drained_q), and the new shift_q reached the time base at once. A pass that was running
kept going and took each later word's age against a ``now`` that had started to advance at the new
rate. The init request that follows the change waits in lr_sweep for the pass to end, so the pass
had made its idle reports by the time the init pass cleared the table.

The mend has two parts:

* lr_csr_core applies the new shift only while sweep_active is low, so a pass running at the write
  (an epoch's age pass, a forced pass or a catch-up pass) ends at the shift that it started with. The
  urgency that now[10] gives a pass is then also taken at one rate.
* lr_sweep starts no age or catch-up pass while shift_pending is set. Without this, a pass that an
  epoch start or CONTROL.force_pass asked for could start in the cycle of the change or the cycle
  after it, before the init request is registered, and would age old-scale stamps at the new shift.
  Such a pass now waits and starts after the init pass, over a cleared table.

Tests and proofs
----------------

The restamp run (``+test=restamp +seed=31``) has a second part after restamp's own checks. TIME_SHIFT is
set to 4 and IDLE_THRESHOLD to 200. One page in every 16th word of every bank (288 pages) is installed
and hit in the 800 cycles before an epoch start, and TIME_SHIFT 0 is written 40 to 60 cycles into
that epoch's age pass. Then, with shift 4 set again in the first half of an epoch, one page in every
eighth word (576 pages) is installed and hit, CONTROL is written 0x5 and TIME_SHIFT 0 follows 40 to 60
cycles into the forced pass, and 4,000 cycles pass with no sample. The part wants no cold record of
any of these pages, shift_pending still read 1 at least 400 cycles into each pass, the walk over no
sooner than 768 cycles after the pass began, one hit per page in the histogram and TIME_SHIFT reading
0 at the end.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seed
     - Release 1.3 RTL
     - Mended RTL
   * - 31
     - FAIL, 165 and 335 pages reported idle (521 errors)
     - PASS
   * - 32
     - FAIL, 178 and 336 pages (535 errors)
     - PASS
   * - 33
     - FAIL, 180 and 324 pages (525 errors)
     - PASS

Lines of seed 31 on release 1.3's RTL::

   epoch pass: no STATUS read after the TIME_SHIFT write showed shift_pending, so the new shift did not wait for the pass
   epoch pass: 165 of 288 pages reported on the cold output in 165 records (165 idle) from words 97 to 241, expected none
   forced pass: 335 of 576 pages reported on the cold output in 335 records (335 idle) from words 103 to 255, expected none

On the mended RTL shift_pending read 1 until 529 to 552 cycles into the pass and the walk ended 812 to
837 cycles after the pass began. The twelve runs took 12.7 s together before the part and 13.5 s
after it (restamp 0.57 s and 0.98 s). The model needed no change: it clears its table when the
TIME_SHIFT write completes and so flags every idle report of the old entries.

Two unit proofs hold the rule. In status_sticky, shift_kept proves that the shift output never changes
in the cycle after sweep_active was high. The new unit shift_pass, lr_csr_core and lr_sweep together
on one clock, proves by induction (depth 16) that the shift never changes while a pass is active
(pass_shift_kept) and that no age or catch-up pass starts between a change and the start of the init
pass (pass_after_init). The broken copy status_shift_in_pass (the csr mend taken out) fails shift_kept,
and sweep_age_in_shift (the age-pass hold taken out) fails pass_after_init.

Not tested: a write with samples still in flight, shift changes other than 4 to 0, and the bench case
for the start hold, which needs an epoch start within two cycles of the change (the proof covers it).
The model closes its windows at the write, so it would call a report that a pass running at the
write rightly makes at the old shift unexpected; the bench's pages are young, so no run meets this.

Register reads
--------------

Every read that completes with OKAY, in every run of the bench, must return 0 in the bits that the
interface's register map leaves unlisted: the model's zero_bits gives, for each mapped address, the
bits outside its fields, with CONTROL.force_pass and the whole of STATUS_CLEAR and HIST_CLEAR, which
read 0. The check stands in the bench's AHB agent, where each transfer completes, so it covers reads
whose value a test can only bound, such as COARSE_TIME in the ahb and restamp runs. The fault
coarse_time_high_bit (tests/faults/coarse_time_high_bit.patch, COARSE_TIME bit 13 read as 1) is an
entry of signoff/limestone_rip_1_4.toml that the ahb run at seed 7 must catch. Release 1.0's frozen
bench (tb/ and model/) does not have the check; the patched bench, which CI runs, has it.

With the fault planted in a copy, ``signoff run signoff/limestone_rip_1_4.toml --only bench`` failed
three of the twelve runs, each at its first COARSE_TIME read, and passed the other nine::

   fail run/test=ahb,seed=7: ... read of 0x0018 returned 0x000026bd, with bits 0x00002000 set outside its fields
   fail run/test=ahb,seed=10,fab_period_ns=3.5: ... read of 0x0018 returned 0x00003116, with bits 0x00002000 set outside its fields
   fail run/test=restamp,seed=31: ... read of 0x0018 returned 0x00002f81, with bits 0x00002000 set outside its fields

The whole sign-off run at 6fc243a, on the layout that ``make r12-gds`` built from the committed files
(its final DEF and synthesized netlist are run 52's byte for byte), ended in SIGNOFF PASS with 31
checks passed (antenna, rebuilt and levels not applicable). Bench (16 of 16 items) and gate-level
simulation (24 of 24) passed with the check, the faults check caught all three of its faults, and the
mutant check still caught 26 of 30 and 20 of 20: the check kills none of the survivors 0, 4, 6 and 21.
Its slack, area and power figures equal run 52's first record, and the record check passed::

   PASS  bench        16 of 16 items passed, 3350 s
   PASS  gatesim      24 of 24 items passed, 7693 s
   PASS  mutants      2 of 2 items passed, 9025 s
   PASS  faults       3 of 3 items passed, 212 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS limestone_rip_1_4: 31 passed; not applicable: antenna, rebuilt, levels

Layout and sign-off
-------------------

Run 52 is ``make r12-gds`` of the mended copy at 8 threads, in a work folder of its own
(``R12_DIR=r14``), with no change to the flow or its settings. ``make r12-gds`` of the committed files
at 64004cf in build/r12, and the clean-clone CI run at the same commit, rebuilt its final DEF and
synthesized netlist byte for byte. The mend adds a few gates to lr_csr_core and lr_sweep, and the
layout moved as a new run does:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off's, SS unless named)
     - Release 1.3 (run 51)
     - Release 1.4 (run 52)
   * - setup, func and shift
     - +17.5 ps, +396.0 ps
     - +16.5 ps, +398.3 ps
   * - hold at SS, TT, FF
     - +29.8, +23.6, +12.5 ps
     - +24.5, +23.1, +13.4 ps
   * - synthesized cells, cell area
     - 73,179, 17,472 um2
     - 73,109, 17,567 um2
   * - wire length
     - 806,233 um
     - 764,540 um
   * - power over the workload window (estimate)
     - 122.47 mW
     - 121.38 mW
   * - clock latency, skew
     - 366.1 ps, 44.9 ps
     - 345.3 ps, 38.8 ps
   * - worst clock transition, own check
     - 48.7 ps
     - 43.7 ps

The whole sign-off run at 64004cf on run 52 ended::

   PASS  slack        36 of 36 items passed, 1624 s
   PASS  drc          3 of 3 items passed, 6256 s
   PASS  mutants      2 of 2 items passed, 6370 s
   PASS  faults       2 of 2 items passed, 26 s
   SIGNOFF PASS limestone_rip_1_4: 30 passed; not applicable: antenna, rebuilt, levels, record

Its worst setup path runs from a bank's stage-5 limit register to its cold-credit register
(g_bank[15]), and its worst FF hold ends at a bank queue record (g_bank[8]). The sign-off DRC deck
reads 120 of the die's 600 windows a run. Runs with seeds 1 to 6 (``--only drc --seed N`` on the
build/r14 copy of run 52, whose DEF is the same and whose GDS KLayout's layout comparison found equal
to build/r12's) were clean too, and the seven runs read 312 windows (runs/release_1_4_drc_windows.txt,
``make r12-drc-windows``).
