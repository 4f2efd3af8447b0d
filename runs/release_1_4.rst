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
