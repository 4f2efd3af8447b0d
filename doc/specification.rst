===========================
limestone-rip specification
===========================

limestone-rip is the reuse-interval profiler of the CXL memory-expander controller. It takes two
streams of page numbers from the controller's request pipeline and measures, for each page, how
long the page went untouched before the current access. Each interval is binned by log2 and counted
in a histogram of 64 regions by 32 bins, which firmware reads over AHB-Lite on the fabric clock. A
background sweep ages the stored last-touch times so that no interval aliases, and pages that stay
idle past a threshold, or come back after an interval past their region's budget, are reported on
a cold-page output.

The block is hardened flat in ASAP7 as one level, at 1.15 GHz (core_clk, 0.869 ns) at SS 0.63 V
100 C, with the extended-life grade applied by the project's constraints. It is built with 18
last-touch banks and 28 SRAM macros (NUM_BANKS + 10), which synthesize to about 73,000 cells and
place as about 118,000 (Sizing). Data
flows from west to east. Samples enter on the west edge, are looked up in the bank field in the
centre, and leave as histogram updates and cold records in the east strip.

The ports and registers are specified in the limestone-rip interface document.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Name
     - Value
     - Meaning
   * - NUM_BANKS
     - 18 (18 to 36)
     - last-touch banks, the only sizing parameter of the top level
   * - BANK_BITS
     - 6
     - width of a bank index (covers 36)
   * - ROWS
     - 3 up to 24 banks, else 4
     - banks per column (bank b is in column b/ROWS, row b%ROWS)
   * - NUM_COLUMNS
     - (NUM_BANKS+ROWS-1)/ROWS
     - 6 at 18 banks
   * - NUM_PAIRS
     - (NUM_COLUMNS+1)/2
     - column pairs, bank b is in pair b/(2*ROWS) (3 at 18 banks)
   * - QUEUE_DEPTH
     - 16
     - bank request queue entries
   * - STOP_LEVEL
     - 6
     - a bank raises queue_high when its next occupancy is 6 or more
   * - RESULT_SLOTS
     - 4
     - results a bank may hold or have in flight, reserved at read issue
   * - XBAR_CREDITS
     - 2
     - crossbar input buffer entries per bank, as credits held by the bank
   * - HIST_CREDITS
     - 4
     - histogram bank input queue entries, as credits held by the crossbar
   * - COLD_BUFFER
     - 2
     - cold report buffer entries per bank
   * - COLD_CREDITS
     - 1
     - cold collector input register per bank, as a credit held by the bank
   * - COLD_QUEUE
     - 512
     - cold queue entries in two 256x34 macros
   * - MAX_SHIFT
     - 19
     - largest time shift, a larger written value is stored as 19
   * - DRAIN_CYCLES
     - 2,048
     - core cycles within which a freeze always drains (see Freeze and drain)

The sizes from QUEUE_DEPTH to COLD_CREDITS are derived in Flow control and queue sizes.

Sizing
======

NUM_BANKS was set from trial synthesis, within the accepted range of 18 to 36, so that the block
would come nearest 80,000 placed cells. Trial synthesis gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Netlist
     - Cells
   * - 32 banks, clock gates of the RTL only
     - 171,721
   * - 18 banks, clock gates of the RTL only
     - 102,832
   * - 18 banks, with clock gates inferred from register enables
     - 72,430

A bank costs about 4,900 cells without inferred gates ((171,721 - 102,832) / 14). Inferred gates
replace the enable multiplexers in front of registers, which removes 30% of the cells at 18
banks. At 32 banks the same saving would still leave about 120,000 cells (estimate), beyond the
110,000 synthesized cells that one sign-off run can hold. NUM_BANKS is therefore 18, the smallest
value of the range. Below 32 banks part of the page space is untracked (Page map), while each
tracked bank keeps the load that it has at 32 banks, so the queue sizes and the throughput are
unchanged.

The placed size is not 80,000 cells. The frozen RTL synthesizes to 73,373 cells and 28 macros, of
which 25,473 are registers and 1,451 inferred clock gates, and the floorplan removes 795 buffers
of synthesis, which leaves 72,578 cells. Layout then adds about 62%, so the block places about
118,000 standard cells. The additions by cause, counted on the final database of run 33 by
``make cell-growth``:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Cause
     - Cells
     - Added by
   * - buffers and inverters for setup in timing-driven placement
     - 25,944
     - global placement
   * - buffers and inverters of setup repair
     - 9,606
     - repair after placement and after the tree
   * - logic rebuilt by setup repair, less the cells that it replaced
     - -144
     - repair after placement and after the tree
   * - hold buffers and delay cells
     - 5,465
     - repair after the tree and after global routing
   * - clock tree buffers and inverters, SRAM clock buffers
     - 3,295
     - clock tree
   * - slew, capacitance and fanout repair
     - 851
     - repair after placement
   * - port buffers
     - 153
     - placement
   * - added in all
     - 45,170
     - 72,578 to 117,748 standard cells

Setup at 1.15 GHz at SS takes most of the growth. Of the timing repair buffers, 1,367 build the
``scan_en`` tree to the 25,473 scan enables and 1,476 clock gate test enables within the 80 ps
edge limit, and 2,652 follow the records of the bank queues, which feed the bank's SRAM and its
result path. The rest lie on short nets: at placement 75% of them were on nets of 16 loads or
fewer, and 5,278 were pairs of inverters on nets of one load. Placement without those buffers kept (run 29) placed 3.2% fewer
cells, and left the routed design 6.65 ps short of setup, so they stay. Hold cells serve flop data
inputs (2,716), the SRAM inputs (1,455, whose hold time in the typical-only view is about 50 ps),
other logic (762) and scan inputs (447). Their number follows the hold margin of the flow (Timing).

Units
=====

The SRAMs, the clock gate and the synchronizer sit behind wrappers (``lr_sram_256x64``,
``lr_sram_256x32``, ``lr_sram_256x34``, ``lr_clock_gate`` and ``lr_sync``). The clock gate is an
ICG whose test enable is ``scan_en``, and the synchronizer has two flops.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Clock
     - Function
   * - ``lr_ingress`` (x2)
     - core, capture free running
     - lane capture, page map, budget look-up, ready
   * - ``lr_distribute``
     - core, pair clocks
     - one registered hop from the map register to the bank columns, stop
   * - ``lr_bank`` (x NUM_BANKS)
     - core, bank clock
     - request queue, read-modify-write of its 256x64 SRAM with word forwarding, age, bin,
       budget test, sweep walk, result and cold buffers
   * - ``lr_sweep``
     - core, free running
     - pass schedule, skipped epochs, catch-up, init walk control, idle time
   * - ``lr_hist_xbar``
     - core, histogram clock
     - NUM_BANKS to 8 crossbar that merges same-counter updates of one cycle
   * - ``lr_hist_bank`` (x8)
     - core, histogram clock
     - counter read-modify-write on a 256x32 SRAM with same-counter forwarding, readout, clear
   * - ``lr_cold_collect``, ``lr_cold_queue``
     - core, cold clock
     - arbitration of bank reports into a 512-entry FIFO on two 256x34 SRAMs, output register
   * - ``lr_timebase``
     - core, free running
     - prescaler by the time shift, 13-bit coarse time
   * - ``lr_csr_core``
     - core, configuration clock
     - budgets (64 x 12 bits), threshold, shift, control, status, counters, histogram access
   * - ``lr_ahb_slave``
     - fab
     - AHB-Lite decode, wait states, request handshake to the core
   * - ``lr_clock_control``
     - core, free running
     - reset register, activity tracking, gate enables

Page map
========

A page maps to one entry of a direct-mapped table of 16,384 entries. The tag is page[29:14]
and the region is page[29:24], which is also tag[15:10]. The slot is::

    fold(tag) = tag[13:0] ^ {tag[5:0], tag[15:8]}
    s         = page[13:0] ^ fold(tag)
    word      = s[8:1]
    entry     = s[0]

The fold spreads pages that share their low bits but differ in the tag (the same offset in
several regions, for example) over different banks and words.

The bank is (s[13:9] + rot) mod M, where M is the larger of NUM_BANKS and 32. The rotation rot is
zero up to 32 banks. Above 32 banks it is the region reduced below M by one conditional
subtraction (region - M when region is M or more). Pages of different regions then start at
different banks and the load covers all M banks. At 36 banks the busiest bank takes 1.06 times the
mean load.

A sample is tracked when its bank is below NUM_BANKS, which always holds from 32 banks up. Below
32 banks the pages with s[13:9] of NUM_BANKS or more are untracked (18 to 31 at 18 banks). They are
accepted and counted in UNTRACKED_COUNT, and dropped at the map register without reaching a bank,
so they make no histogram update and no cold report. Their share of a uniform page mix is
1 - NUM_BANKS/32 (43.75% at 18 banks). Each tracked bank still receives 1/32 of a uniform mix, the
same load as at 32 banks.

The map is invertible at any bank count, so a bank rebuilds the page number of a cold report
from the stored tag, the bank index, the word and the entry::

    s[13:9]     = (bank >= rot) ? bank - rot : bank + M - rot
    s[8:0]      = {word, entry}
    page[13:0]  = s[13:0] ^ fold(tag)
    page[29:14] = tag

For example, page 0x12345678 has tag 0x48D1 (region 18), fold 0x1999 and slot 0x0FE1. At 18 and at
32 banks it is held in bank 7, word 240, entry 1.

Entry and time formats
======================

A word of a last-touch bank holds entry 0 in bits 31:0 and entry 1 in bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 15:0
     - tag
     - page[29:14]
   * - 26:16
     - stamp
     - coarse time of the last touch, bits 10:0
   * - 28:27
     - epoch
     - coarse time of the last touch, bits 12:11
   * - 29
     - valid
     - entry holds a page
   * - 30
     - cold
     - page has been reported and not touched within budget since
   * - 31
     - parity
     - XOR of bits 30:0, so that the entry has even parity

Parity is written with each entry. The all-zero entry written by the init walk is invalid and
has correct parity.

The coarse time ``now`` is 13 bits, {epoch[1:0], stamp[10:0]}. It advances by one tick at the end
of every 2^shift-th core cycle, with shift from 0 to 19. After a core reset ``now`` and the
prescaler are 0. If R1 is the first edge at which ``core_rst_n`` is sampled high again, ``now`` is
0 after edge R1+1 and k after edge R1+1+k (the shift is 0 after a core reset). An epoch is 2,048
ticks, and an epoch starts at the tick at which now[10:0] becomes 0.

The age of an entry is a = (now - {epoch, stamp}) mod 8,192. A bank operation, sample or sweep,
reads ``now`` in the cycle in which it computes its age register, which is the cycle after its raw
read data is registered. For an uncontended sample accepted at edge 0 this is the value of ``now``
after edge 4. Samples that meet in a bank take their time as follows:

- When both lanes bring a sample to one bank in one cycle, lane 0 is served first and lane 1 takes
  the time of its own operation. When both carry the same page, lane 1 finds the entry that lane 0
  wrote and its age is 0, so the same page on both lanes in one cycle counts in bin 0 at every
  shift.
- Back-to-back samples of one page on one lane each take the time of their own operation. At shift
  0 the second is stalled one cycle by the same-word rule (Pipeline) and has age 2, which counts in
  bin 1.

Sample processing
=================

One sample is one read-modify-write of one word of its bank. The bin of an age a is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Age a (ticks)
     - Bin
   * - 0
     - 0
   * - 1 to 4,095
     - shift + floor(log2 a), at most 30
   * - 4,096 or more (saturated)
     - 31, and past any budget

The highest exact bin is shift + 11, for ages from 2,048 to 4,095 ticks. The counter index is
{region[5:0], bin[4:0]}.

Each region has a 12-bit budget (reset value 4,095). The outcome of a sample depends on the entry
at its slot:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Entry found
     - Counter
     - Report
     - Entry written
   * - invalid, tag mismatch, or parity error
     - none
     - none
     - {tag, now, valid 1, cold 0}
   * - hit, a at or below budget
     - {region, bin} + 1
     - none
     - now, cold 0
   * - hit, a past budget, cold 0
     - {region, bin} + 1
     - reuse
     - now, cold 1 if the report enters the cold buffer, else cold 0
   * - hit, a past budget, cold 1
     - {region, bin} + 1
     - none
     - now, cold 1

A parity error also sets STATUS.parity_error. A reuse report carries cause 0 and the write bit of
the sample. When the cold buffer has no room, the report is dropped, the entry keeps cold 0 and the
bank counts one deferral, so the page is reported again by a later hit or pass. The other entry of
the word is written back unchanged.

Pipeline
========

The uncontended path of one sample, by core clock edge after the handshake at edge 0:

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register
     - Unit and clock
   * - 0
     - lane capture (page, write bit, valid)
     - ``lr_ingress``, free running
   * - 1
     - map record (bank, word, entry, tag, budget, write bit)
     - ``lr_ingress``, field clock
   * - 2
     - column request, both lanes
     - ``lr_distribute``, pair clock
   * - 3
     - bank arbitration, SRAM read address captured
     - ``lr_bank``, bank clock
   * - 4
     - raw 64-bit read data
     - ``lr_bank``
   * - 5
     - entry select, parity, tag compare, word forwarding, 13-bit age
     - ``lr_bank``
   * - 6
     - bin, budget test, SRAM write captured, result and cold report
     - ``lr_bank``
   * - 7
     - crossbar input buffer at the east
     - ``lr_hist_xbar``, histogram clock
   * - 8
     - merged update at the histogram bank
     - ``lr_hist_xbar`` to ``lr_hist_bank``
   * - 9
     - histogram SRAM read address captured
     - ``lr_hist_bank``
   * - 10
     - read data
     - ``lr_hist_bank``
   * - 11
     - sum written to the SRAM
     - ``lr_hist_bank``

The counter is written at edge 11, which meets the bound of 11 cycles (9.56 ns) with no cycle to
spare. No stage can be added to this path.

A bank SRAM has one port. A read at edge r writes at edge r+3, and a read may issue at r only if
no read issued at r-3, so a bank serves at most one read-modify-write every two cycles. Two reads
of one word never issue at consecutive edges, and the second is stalled a cycle. A read two edges
after a read of the same word takes the earlier operation's written word from a register captured
at its write edge. An init write takes a write slot only.

A histogram SRAM follows the same scheme with a two-cycle loop. A read at edge r writes at r+2, and
a read may issue at r only if no read issued at r-2.

Flow control and queue sizes
============================

Lanes
-----

Each ``sampleN_ready`` is a register, loaded with the inverse of (stop or block) at each edge. A
sample is accepted at an edge where valid and ready are both high. After acceptance it reaches its
bank queue without a stall and is not dropped, except for an untracked sample, which is counted and
dropped at the map register. The lanes are blocked during the core reset, an init walk (after a
reset also the histogram clear), a catch-up pass, a skipped epoch (skip_count above 0),
CONTROL.freeze and a pending time shift, and for one cycle at an epoch start that may count a skip
(Schedule).

Stop loop and bank queue
------------------------

A bank serves 0.5 operations a cycle. A random page mix brings 2/32 = 0.0625 samples a cycle to each
bank at any bank count, and the sweep at shift 0 needs 256 operations per 2,048 cycles (0.125 a
cycle), so the bank port is loaded to 37.5% with the sweep running. Samples go ahead of a
non-urgent sweep, which can delay a sample by at most four cycles (the write slots of three sweep
reads already issued, and one cycle in which the sample waits behind a sweep read of its own word).

The stop level is set from the queue's tail. In a Markov model of one bank, with each lane hitting
the bank with probability 1/32 in each cycle, the port rule above and a sweep that takes any
slot the samples leave, the queue holds k or more entries with these probabilities:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - k
     - sweep idle
     - sweep in all free slots
   * - 4
     - 2.2e-7
     - 1.1e-5
   * - 5
     - 3.9e-9
     - 2.7e-7
   * - 6
     - 7.9e-11
     - 4.7e-9
   * - 7
     - 1.5e-12
     - 6.3e-11

At STOP_LEVEL 6 the 18 banks stop the lanes at most once in 11.8 million cycles with the sweep
running all the time, and once in about 40 million cycles over a real epoch at shift 0, where a
pass runs for about 585 of 2,048 cycles. A level of 4 would stop the lanes every 5,000 cycles.

The queue depth follows from the latency of the stop loop. A bank registers queue_high at edge t
when its next occupancy is 6 or more, and it then holds at most 7 entries, because it was below 6
and takes at most two a cycle. ``lr_distribute`` ORs queue_high over the banks and the ready
registers load it at edge t+1, so ready is low from edge t+2. Samples enter a bank queue three
edges after acceptance, so the samples accepted at edges t-2 to t+1 are still on their way. All
eight of them (four edges, two lanes) can go to the same bank, which then holds 7 + 8 = 15 entries.
QUEUE_DEPTH is 16, which leaves one spare entry.

Results, crossbar and histogram credits
---------------------------------------

A bank reserves a result slot when it issues a sample read and frees it when the result leaves for
the crossbar. A bank issues at most three reads in three cycles, and their results appear three
edges later. A credit spent on a result sent at edge e returns for a result at edge e+3 (crossbar
buffer at e+1, merge and pop at e+2). Two credits therefore carry two results per three cycles,
more than the bank's 0.5 a cycle, and RESULT_SLOTS of 4 covers three reads in flight plus the third
result of a burst waiting one cycle for a credit. A bank holds its clock on while any credit is
outstanding, so that no credit pulse is missed.

An update sent to a histogram bank at edge e is popped at its read at e+1, and the credit can be
spent again at e+2. HIST_CREDITS of 4 covers this two-cycle loop at one update a cycle, plus the
two cycles that a new counter can wait for a read slot. A histogram bank serves 0.5 updates of
distinct counters a cycle against an average of 0.25 when both lanes bring a tracked hit every
cycle (0.14 on a uniform mix at 18 banks), and any number of updates to one counter at one a cycle.

When the histogram falls behind, credits stay out, the crossbar buffers and result slots fill, the
banks stop issuing sample reads, their queues grow and stop holds the lanes. No update is dropped
at any point of this chain.

Cold credits
------------

A sweep visit can report both entries of a word in one operation, so COLD_BUFFER is 2. The
collector pushes at most one record a cycle for all the banks, and each bank holds one credit
(COLD_CREDITS). One bank passes a report every five cycles, the round trip of its credit, so a pass
that finds idle pages in most words of one bank defers most of them to later passes. The cold path
does not hold a sample or the sweep. A report that finds the bank's cold buffer full is deferred as
described in Sample processing.

Histogram
=========

The histogram holds 2,048 counters of 32 bits in eight 256x32 SRAMs. The histogram bank of a
counter is region[2:0] and its SRAM address is {region[5:3], bin[4:0]}.

In each cycle the crossbar picks, for each histogram bank, one of the source heads that belong to
it by round robin. The other heads with the same 11-bit counter index join it, and one update
with a count of 1 to NUM_BANKS is sent if a credit is held. All joined heads are popped and their
credits returned.

An update whose counter is in flight (read issued, not yet written) takes no read slot and adds its
count into that operation's sum. An update whose counter is being written in the current cycle
becomes a forwarded operation, which takes the written value plus its count and writes in the next
free write slot without a read. A run of updates to one counter therefore proceeds at one update a
cycle. Counters saturate at 2^32 - 1 and set STATUS.hist_overflow.

A single read or clear from the AHB side is executed when its counter is not in flight, so it is
ordered after all updates already accepted by the histogram bank. A clear of all counters walks
256 addresses in all histogram banks at once, and updates that arrive meanwhile are held until the
walk ends.

Sweep
=====

The sweep walks the 256 words of each bank in passes. ``lr_sweep`` starts a pass by toggling
``pass_seq`` and holds ``pass_mode`` for the pass. Each bank has work while its ``done_seq`` differs
from ``pass_seq``, and sets ``done_seq`` after its last word. ``lr_sweep`` ignores the AND of the
banks' ``pass_done`` for four cycles after a toggle, which covers the registered AND.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 14 16

   * - Pass
     - Mode
     - Action per word
     - Idle reports
     - Priority
   * - age
     - 0
     - read, age each valid entry, write back
     - sweep_enable
     - urgent in the second half of an epoch
   * - catch-up
     - 1
     - read, age with the catch-up rule, write back
     - no
     - urgent
   * - init
     - 2
     - write both entries invalid (all zero)
     - no
     - urgent

For each entry an age or catch-up pass does the following, in this order:

1. An entry with a parity error, valid or not, is written as all zero and STATUS.parity_error is
   set.
2. A valid entry saturates if a is 4,096 or more, or, in a catch-up pass, if idle_ticks is 4,096
   or more or a is below idle_ticks. A saturated entry is restamped as 4,096 ticks old (its time
   becomes now - 4,096).
3. If idle reports are on, a valid entry whose age is past IDLE_THRESHOLD or which saturated, and
   whose cold bit is 0, is reported with cause 1 (idle) and write bit 0. Cold becomes 1 if the
   report enters the cold buffer, otherwise a deferral is counted.

Other invalid entries are written back unchanged. Idle reports are on only in an age pass started
with the sweep enabled, so a catch-up pass never reports. The sweep tests one threshold register
rather than the region budgets, because a budget look-up per entry in each bank would need a copy
of the budgets at each bank.

Schedule
--------

At each epoch start outside an init walk:

- With CONTROL.sweep_enable set, an age pass starts with idle reports, unless skip_count is above
  0, in which case a catch-up pass runs first.
- With the sweep paused and sample activity during the epoch that ended, an age pass starts
  without idle reports.
- With the sweep paused, no sample activity and no catch-up pass running, no pass runs and
  skip_count is incremented, saturating at 3.

An epoch start that finds a pass running never toggles ``pass_seq``, because that would make a
bank in the middle of its walk look finished. An age pass that the epoch start calls for is held
and starts when the running pass ends. With the sweep paused and no sample activity, such an epoch
start still counts a skip, so a later sample or resume runs a catch-up pass, which is exact. A write of 1
to CONTROL.force_pass starts an age pass at once, with idle reports if the sweep is enabled, and is
ignored while a pass is active. Age and catch-up passes wait while a time shift is pending
(Time-shift change).

Sample activity is any valid lane capture register, map record or column request, or any bank
with a sample in its queue, its pipeline or its result buffer. A report waiting in a bank's cold
buffer is not sample activity. ``idle_ticks`` counts ticks since the last cycle with
sample activity, is cleared in any cycle with sample activity, and saturates at 4,096 (bit 12
set).

Let E be the edge at which now[10:0] becomes 0. The pass is chosen in the cycle after E, and a lane
valid input in that cycle also counts as sample activity of the ending epoch. At an epoch start
that may count a skip (sweep paused, no sample activity before edge E and no catch-up pass
running) both ready registers are loaded low at E+1, so no sample is accepted at E+2. Without this
hold a sample accepted at E+2 could clear ``idle_ticks`` before the catch-up pass reads it. When a
skip is counted, ready then stays low for the skipped epoch. Otherwise ready returns at E+3.

Epoch deadline
--------------

The sweep yields to samples, but a pass becomes urgent and goes ahead of samples in the second
half of the epoch (now[10] set). Catch-up and init passes are urgent from their start. An urgent
pass takes all read slots and finishes the 256 words of a bank in 512 cycles, while the second
half of an epoch lasts 1,024 x 2^shift cycles. A pass started at an epoch start therefore ends
within its epoch, with at least 512 cycles to spare at shift 0. An age pass held behind a forced
pass that ran across its epoch start can end after the next epoch start. Such a forced pass is
urgent again from now[10] for up to 512 cycles, and the age pass is urgent from its start for
another 512. The two passes together can therefore hold ready low for up to 1,040 cycles, which
covers the few cycles in which one ends and the other starts. Under a full random load at shift 0
a pass ends after about 585 cycles and does not become urgent.

Between two visits of a word by passes in consecutive epochs at most 3,072 ticks pass (a visit at
the start of one epoch and one at the end of the urgent phase of the next). An entry is at most
4,096 ticks old after a visit, so its age stays below 7,168 ticks, and a forced or catch-up pass
that runs across an epoch start leaves a gap below 3,584 ticks. The age is 13 bits and wraps at
8,192, so no age aliases.

Catch-up
--------

While the sweep is paused and no sample arrives, no pass runs and entries are not aged. A skipped
epoch (skip_count above 0) blocks the lanes from the next edge. A lane valid, or a write that
enables the sweep, while skip_count is above 0 starts a catch-up pass at once. At its end
skip_count returns to 0 and the lanes are released. At shift 0 the pass takes 512 cycles.

Nothing was written during the skipped epochs, so each valid entry is at least idle_ticks old.
An age below idle_ticks can only be a wrapped one, and once idle_ticks reaches 4,096 all entries are
past 4,096. The catch-up rule in step 2 above therefore saturates the entries that need it and
leaves the others exact. While the sweep is paused and samples arrive, one age pass without idle
reports runs in each epoch, and no catch-up is needed.

Cold reports
============

A bank puts its reuse and idle reports into its two-entry cold buffer and passes them to
``lr_cold_collect`` one at a time against its credit. The collector arbitrates the banks by round
robin into ``lr_cold_queue``, a 512-entry FIFO whose even and odd slots alternate between the two
256x34 macros. A read and a push that meet on one macro give the read priority and hold the push
for one cycle. The queue feeds an output register that drives the cold port and is held while
``cold_valid`` is high and ``cold_ready`` is low.

When the queue is full the collector holds its input registers, the banks' credits stay out, and
further reports are deferred in the banks. A page is reported once until it is touched within
budget again. Its cold bit is set only in the cycle in which its report enters the bank's cold
buffer, and it is cleared by a hit within budget or by the replacement of the entry.

The record is the rebuilt page number, its region, the cause (0 reuse, 1 idle), the write bit of
the sample (0 for an idle report) and an epoch field, which is now[12:11] as read by the bank
operation that made the report.

Cold-queue level
================

Release 1.1 adds COLD_LEVEL, which firmware reads to size its drain of the cold port and to tell a
slow consumer (a level that stays high) from a burst of idle reports (a high mark with a low level).
The level counts the records that have entered ``lr_cold_queue`` and have not been taken at the cold
port: those stored in the two macros, write pointer minus read pointer (0 to 512, since a push
needs a free slot), and those in the output stage. A record leaves the macros when its read issues.
It is then a read in flight for one cycle and occupies one of the three output slots from the next
edge, slot 0 being the record on the port. A read issues only while the slots in use plus the read
in flight are fewer than three, so the output stage holds at most three records and the level is
at most 515, which fits the field's 10 bits.

The level is formed from registers alone (the pointers, the read in flight and the slot valid
bits) and registered at each cold clock edge. At the same edge the mark takes the larger of itself
and that level, or the level alone when a clear is pending. Pushes and pops happen only at cold
clock edges, and the cold clock always runs for at least one edge after a push or a pop, since the
queue or the collector is then busy, so the registered level catches up with the queue and the mark
sees every level the queue holds for a cycle or longer.

A clear is a toggle register in the core's configuration logic (configuration clock), flipped by a
write of STATUS_CLEAR bit 16, and compared with a copy that the cold queue takes at each cold clock
edge. Both clocks are gated branches of core_clk, so this is no crossing. While the two differ the
cold queue reports itself busy, so the cold clock's enable rises at the next edge and the following
cold edge takes the clear: at most three core cycles after the write is performed. A later access
reaches the core only after the write's acknowledge has crossed to the fabric clock and a new
request has crossed back, which takes more than three core cycles, so a read that follows a
completed clear never sees the old mark.

ID (0x0000) reads {16'h4C52, major, minor}: "LR" in ASCII, then the major and minor release of the
register map, 8 bits each. A minor release only adds registers or fields, and a major release may
move or remove them. Release 1.0 reads 0x4C520100 and release 1.1, which adds COLD_LEVEL and
STATUS_CLEAR bit 16, reads 0x4C520101.

Freeze and drain
================

Firmware reads a consistent histogram by setting CONTROL.freeze at an epoch boundary, waiting for
the pipeline to drain and reading the counters. Freeze blocks the lanes and leaves the sweep
running. STATUS.drained is set when no sample is left anywhere from the lane capture registers to
the histogram SRAM writes. Reports in the banks' cold buffers and in the cold queue are not
included.

A freeze always drains within DRAIN_CYCLES = 2,048 core cycles (1.78 us) of the completion of the
AHB write that sets it. The worst case has all bank queues full, the sweep urgent, and all
updates going to distinct counters of one histogram bank:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Core cycles
   * - last sample accepted (the edge after freeze is set) until it enters a bank queue
     - 4
   * - urgent sweep holding all bank ports for the rest of a pass (256 words)
     - 512
   * - 15 queued samples in each of 18 banks through one histogram bank at 0.5 a cycle
     - 540
   * - bank read to counter write (edges 3 to 11)
     - 8
   * - total
     - 1,064

The up to 114 updates already past the bank ports (four result slots and two crossbar entries per
bank, the histogram queue and its operations in flight) drain during the 512 sweep cycles, in 228
cycles. Without the sweep the same 384 updates take 780 cycles. The count of 2,048 leaves 984
cycles for credit loops and port conflicts that the table does not count. At 36 banks the same
steps give 1,604 cycles, so the count covers the whole range of NUM_BANKS. The bound assumes that
firmware writes no CONTROL.force_pass and makes no histogram access, clear or TIME_SHIFT write
during the count.

Time-shift change
=================

Stamps taken at one time shift are wrong at another (1,000 ticks at shift 0 would read as 2^19
cycles at shift 10). A write to TIME_SHIFT sets STATUS.shift_pending and blocks the lanes, and the
AHB write completes once shift_pending is set. When the block has drained and no pass is running,
the new shift applies, an init pass clears all last-touch entries, shift_pending is cleared, and the
lanes are released when the walk ends. The histogram is kept. Samples in flight at the write are
processed and binned at the old shift, and a pass running at the write ages its words at the old
shift to its end. While shift_pending is set, no age or catch-up pass starts. One that an epoch
start or CONTROL.force_pass calls for meanwhile waits and starts after the init pass.

``now`` is not reset by a shift change, and the phase of the prescaler after the change is not
specified, so a model allows one tick of difference in the first intervals measured after it.
Firmware writes TIME_SHIFT again only after shift_pending reads 0.

Clocks and gating
=================

core_clk (0.869 ns) and fab_clk (2.0 ns) are asynchronous. In scan shift both clock ports carry
10 ns. core_clk enters at the centre of the south edge.

Clock gates sit high in the tree, and each gated branch has its enable registered one cycle ahead
by a flop on the parent clock, because the gate's clock pin is reached earlier than its leaf
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Gate
     - Parent
     - Enable (registered a cycle ahead)
   * - field
     - core_clk
     - a lane accepting at this edge, anything busy in the field, sweep active, reset
   * - pair p
     - field
     - a captured lane sample or map record for pair p, a bank of p busy or enabled, sweep active,
       reset
   * - bank b
     - pair
     - a map record for bank b, bank busy, pass work pending, reset
   * - histogram
     - core_clk
     - a bank result or credit outstanding, crossbar or histogram busy, AHB access, clear walk,
       reset
   * - cold
     - core_clk
     - a bank report or credit outstanding, queue not empty, cold_valid, reset
   * - configuration
     - core_clk
     - configuration request synchronized, CSR busy, reset

A parent enable is on whenever a child enable flop is set or about to be set. All enables are
forced on while the core reset is asserted, so that the reset reaches gated registers. At 18 banks
there are 3 pair gates and 18 bank gates.

Synthesis also infers clock gates (ICGx2 cells) from register enables, on gated and free-running
branches alike. Each one gates the registers that share an enable, and the flow ties its test
enable to ``scan_en``. The inferred gates change no behaviour at the ports.

The free-running branches are the lane capture, valid and ready registers (about 70 flops), the
time base, the sweep controller, the top-level enable flops, the reset registers and the
synchronizers. The three valid bits of the cold queue's output slots also run free, with the cold
gate's enable as their load enable. At power-up the cold gate and its enable register hold arbitrary
values and may pass no edge until the reset tree forces the enable on, so the raw port reset could
not otherwise clear ``cold_valid`` at the first edge. The field gate opens for edge 1 from the lane valid captured at edge 0, which is why
the capture registers run free. A sample that arrives after a long idle period is captured at
edge 0 with no gated clock edge needed. The cold gate stays open while ``cold_valid`` is high.

Idle means no samples, the sweep paused and the time running. All gates are then closed and only
the free-running branches and leakage remain.

The SRAM clock pins are not leaves of the tree builder's macro tree, which would balance them apart
from the registers that launch into them. They are taken off their nets before the tree is built.
After the tree each SRAM gets a clock buffer of its own beside its clock pin, whose input taps a net
of the SRAM's own gated clock at the depth that best serves the 50 ps hold into the macro, setup out
of the macro and setup into it. A buffer more than 45 um of wire from its tap's driver is then placed
halfway to that driver, which keeps both clock edges under 50 ps. The macro then receives its clock ahead of its launching registers,
and its hold is met by arrival with about 3,100 hold buffers for the whole block at a 5 ps margin
(run 22) instead of about 14,700 (run 10). At the 10 ps margin of the fast corner's derates the
block takes 5,465, of which 1,455 serve the SRAM inputs (run 33).

The trees of the release layout (``make clock-figures``, extracted wires, both modes alike) have
these insertion delays, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - SS
     - TT
     - FF
   * - core_clk registers, min / mean / max
     - 388.0 / 411.7 / 432.8
     - 274.5 / 290.9 / 305.7
     - 216.3 / 232.3 / 248.4
   * - core_clk SRAMs, min / mean / max
     - 356.0 / 396.1 / 461.2
     - 253.1 / 281.8 / 323.5
     - 203.3 / 226.4 / 257.0
   * - core_clk gated registers (25,324), mean
     - 411.7
     - 290.9
     - 232.3
   * - core_clk free-running registers (78), mean
     - 398.1
     - 289.5
     - 236.5
   * - fab_clk registers, min / mean / max
     - 73.1 / 73.5 / 74.0
     - 52.8 / 53.2 / 53.7
     - 42.8 / 43.3 / 43.7

The skew across the core_clk registers is 44.8 ps at SS and 32.1 ps at FF, and 105.2 ps across
registers and SRAMs at SS, since the SRAMs are clocked early on purpose. The gated branches arrive
13.6 ps after the free-running ones on average at SS and 4.2 ps before them at FF, and a single
pair of a gated and a free-running register can differ by -17.7 to +41.1 ps at SS. The core_clk
tree has 12 to 15 levels of 3,188 buffers, 102 inverters and 1,476 clock gates, and the fab_clk
tree 2 levels of 5 buffers.

Resets
======

Both resets are active low and synchronous to their clock. Each is registered and fanned out
through a short registered tree in its domain, and is also synchronized into the other domain,
where it clears that side's half of the configuration handshake.

Core reset alone
----------------

``core_rst_n`` is registered once in ``lr_clock_control`` and once more in each core unit. A core
reset clears the pipeline, the queues, the cold queue and the core half of the handshake, and
returns the configuration registers, counts and status bits to their reset values. The reset tree
reaches the lanes two edges late, so the port reset also clears both ready registers, the lane
capture valid bits and the cold queue at the first edge at which ``core_rst_n`` is sampled low. A
sample accepted at that edge is discarded. After the release, the init walk writes all last-touch
words invalid (256 cycles, all banks at once) and the histogram is cleared (256 cycles per
histogram bank), and only then are the lanes released. The AHB slave answers ERROR to any access
that needs the core while the reset or the walk lasts, including one outstanding when the reset
arrives. The port timing is given in the limestone-rip interface document, section Resets at the
ports.

AHB reset alone
---------------

``ahb_hresetn`` is registered once in ``lr_ahb_slave``. An AHB reset clears the slave and both
halves of the handshake. The core keeps its configuration, its counts and its traffic.

Both resets
-----------

When both resets are asserted, each must meet its minimum length, and the outcome is the union
of the two.

Minimum lengths
---------------

A reset must last until its register tree has cleared its domain and both halves of the handshake
are idle. The core reset tree takes five core cycles (port register, local register and the gate
enables of the field, pair and bank levels), which is covered by the handshake path below. Cycles of
the other clock are rounded up to whole cycles of the reset's clock.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Core reset step
     - Core cycles
   * - port register
     - 1
   * - fab_clk synchronizer (one fab cycle to sample, two stages, 6.0 ns)
     - 7
   * - fab side drops its request (one fab cycle)
     - 3
   * - core_clk synchronizer sees the request low (two stages and sampling)
     - 3
   * - core side is armed
     - 1
   * - needed
     - 15
   * - minimum length of ``core_rst_n`` low
     - 24, and at least 6 fab cycles

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - AHB reset step
     - Fab cycles
   * - port register
     - 1
   * - core_clk synchronizer (three core cycles, 2.6 ns)
     - 2
   * - core side drops its acknowledge
     - 1
   * - fab_clk synchronizer sees the acknowledge low
     - 3
   * - needed
     - 7
   * - minimum length of ``ahb_hresetn`` low
     - 8

The tables count the steps at a 2.0 ns fab_clk, where the minimum lengths leave 9 core cycles and
1 fab cycle of margin. At any fab_clk period the core reset needs five core cycles and four fab
cycles (sampling, two stages and the drop of the request), which with the rounding of the two fab
steps is less than 4 fab cycles plus 7 core cycles. Six fab cycles cover that from a fab_clk period
of 3.04 ns (3.5 core cycles) up, and at shorter periods it is at most 21 core cycles, so a reset of
at least 24 core cycles and at least 6 fab cycles leaves at least one core cycle of margin at every
fab_clk period. The 6 fab cycles govern above 3.48 ns. A core reset shorter than one fab cycle can
fall between two fab_clk edges, and an outstanding access then waits with ``ahb_hreadyout`` low
until an AHB reset. The AHB reset needs fewer fab cycles at a slower fab_clk, so its margin stays
at least 1 fab cycle.

Configuration crossing
======================

``lr_ahb_slave`` on fab_clk and ``lr_csr_core`` on core_clk exchange each access that needs the
core by a four-phase level handshake. The request and its address, write bit and write data are
held while the request is high, and the read data and error bit are held while the acknowledge is
high. No data word crosses without a synchronized strobe that qualifies it. The fields and the
result have no reset and change only when the next access is taken or performed, so a reset of
either side never changes a field that the other side can still take.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Driven by
     - Content
   * - cfg_req
     - fab side
     - request level
   * - cfg_addr, cfg_write, cfg_wdata
     - fab side
     - access, held while cfg_req is high
   * - fab_reset
     - fab side
     - registered AHB reset level
   * - cfg_ack
     - core side
     - acknowledge level
   * - cfg_rdata, cfg_error
     - core side
     - result, held while cfg_ack is high and until the next access is performed
   * - core_reset
     - core side
     - registered core reset level

The fab side raises the request only when its synchronized acknowledge is low. The core sees the
request through ``lr_sync``, performs the access, sets the result and raises the acknowledge. The
fab side sees the acknowledge, completes the AHB transfer and drops the request, and the core then
drops the acknowledge. The fab side may issue the next access once it sees the acknowledge low.

The reset level of each handshake signal is its idle level, and a falling request never starts
an access. After a core reset the core takes a request only after it has seen the request low
once (armed), and the synchronized AHB reset clears the acknowledge and the armed state. While the
fab side sees the core reset, it completes any outstanding core access with ERROR, drops the
request, and answers ERROR to new core accesses without a request. The core side answers ERROR
during an init walk and for unmapped addresses.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 20 13 12 38

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Word
   * - last-touch bank
     - ``fakeram_256x64``
     - 16.72 x 42
     - NUM_BANKS
     - two 32-bit entries
   * - histogram bank
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 8
     - one counter
   * - cold queue
     - ``fakeram7_256x34``
     - 8.93 x 42
     - 2
     - page 30, cause, write, epoch 2

The macros have no write mask, so a write always carries the whole word. The kit's simulation models
OR a write into the stored word, which would break the read-modify-writes, the init walk and the
clear. The project's model of each macro, with the same module name and ports, replaces the
word on a write and is used in all RTL and netlist simulations. Read data is valid only in the
cycle after a read with the chip enable high (the model gives X otherwise), so it is registered at
once. Each macro input pin needs 50 ps of hold. The macros have a typical view only and carry a
10% derate on top of the cell derates.

Floorplan
=========

The die is a 3:2 rectangle, wider than tall, with a margin of 2.16 um between core and die on every
side. The outline was fixed at RTL freeze at the figures of run 24, and the flow settings give it
as plain numbers (``DIE_AREA``, ``CORE_AREA``), so that no later change moves it. The floorplan
check holds the placed die and core to those settings.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die
     - 292.842 x 195.210 um (57,166 um2, 1.500:1)
   * - core
     - 288.522 x 190.890 um (55,076 um2), 707 rows of 0.27 um, 5,343 sites of 0.054 um
   * - 18 x fakeram_256x64 at 702.24
     - 12,640 um2
   * - 8 x fakeram7_256x32 at 351.12
     - 2,809 um2
   * - 2 x fakeram7_256x34 at 375.06
     - 750 um2
   * - macros
     - 16,199 um2, 29.4% of the core
   * - placed standard cells (run 24)
     - 18,208 um2, 33.1% of the core
   * - utilization by cells and macros
     - 62.5%

The outline came from the synthesized cell area with each flop counted at the area of its SDFH
replacement, taken 1.20 times for placement growth, and the macro area, divided by 0.62. The die
height H solved (1.5 H - 4.32)(H - 4.32) = core area, with the core rounded to whole rows and sites.
Placement grew the cell area by 25% rather than 20% (Sizing), which the 62.5% utilization of run 24
already holds.

The bank field takes the centre. It has ROWS rows, 3 up to 24 banks and 4 above, of NUM_COLUMNS
columns. Bank b is in column b/ROWS and row b%ROWS, counted from the north, and column pair
b/(2*ROWS) has one clock gate. At 18 banks the field has 3 rows of 6 columns in 3 pairs of 6 banks.
A fakeram has its pins on its left edge on M4, so the columns are mirrored in pairs. The even column
of a pair is flipped about its vertical axis, the odd column is not, and both pin edges face a
shared logic channel between them that holds the two columns' bank pipelines and hold buffers. At a
bank count that does not fill the last pair, that pair is single or partly filled, and its gate
serves what it holds.

Three rows of banks with 1.08 um between them are 128.2 um high, and the south strip for the AHB
slave and control logic needs at least 20 um below them, so the core must be at least 148.2 um
high (191.2 um for 4 rows). With 16,199 um2 of macros at 18 banks this holds once cells and taps
take more than 4,400 um2, and the macro placement stops with an error otherwise.

The 6 bank columns take 100.3 um of the core width. The 10 east macros fill columns as tall as the
core allows, at most 4, histogram banks first and then the cold queue. A core under 171.2 um high
takes 3 macros a column, which gives 4 east columns of 34.6 um together. With a 1.08 um gap behind
each of the 3 bank pairs and the 2 east pairs, the macros span 140.3 um. The rest of the core width
is logic space, shared out by weight in bank equivalents: each pair channel by the banks it serves,
the west strip 4, the crossbar 3.5, the histogram channel 3 and the cold channel 2.

The west strip holds the lane pins, both ``lr_ingress`` units, the budget registers and the root
of the distribution. East of the field come the crossbar and the east columns, which alternate
mirrored and unmirrored like the bank pairs. The histogram logic sits in the channel between the
first two east columns and the cold logic in the channel between the third and fourth. In the
3-high arrangement histogram banks 6 and 7 share the third column with the first cold-queue macro,
so their pins face the cold channel. The cold pins are on the east edge. The AHB slave and the
fab_clk logic sit in the south near the histogram side.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Pins
   * - west
     - ``sample0_*``, ``sample1_*``
   * - east
     - ``cold_*``
   * - south
     - ``ahb_*``, ``scan_*``, ``core_clk`` (centre), ``fab_clk``, ``core_rst_n``, ``ahb_hresetn``

Signals route on M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7
straps of 0.544 um at a 10.8 um pitch, and an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch
that carries the block's supply pins. Each connection joins two layers that cross (M8 to M7, M7 to
M6, M6 to M5, M5 to M2), so that no via stack needs a pad on a layer between, whose width M6's
rule limits. The M7 straps take about 10% of the M7 tracks. The M4 supply pins of each fakeram are
strapped on M5. Clock
trunks, from the root down to the last gate above the leaf buffers, route on M5 to M7. The static
IR drop limit of 2% is 12.6 mV per rail at 0.63 V. For IR analysis the macros draw 1.2 mW per
256x64 and 0.7 mW per 256x32 or 256x34, 28.6 mW in all at 18 banks.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - setup corner
     - SS 0.63 V 100 C. Cells late 1.05 x 1.05 (OCV and end-of-life), early 0.95. Nets 1.05 and
       0.95. Typical-only macros 1.10 x 1.05 late and 0.90 early.
   * - hold corners
     - FF 0.77 V 0 C with OCV alone (no aging credit), and SS as above
   * - flow hold margin
     - 10 ps at the fast corner's derates
   * - uncertainty
     - setup 26 ps, hold 8 ps
   * - max transition
     - 80 ps on data, 50 ps on clock paths, at every corner and mode
   * - crossings
     - set_max_delay of at most 0.869 ns with set_false_path -hold
   * - port budgets
     - lanes 350 ps, cold 435 ps, AHB 900 ps in and 800 ps out, other ports 435 ps in func,
       every port 3.0 ns in shift, all against the mean clock arrival
   * - scan_en
     - constant 0 in func by case analysis, since there is no capture mode, and timed in shift
       against both clocks like the other shift ports
   * - port driver, load
     - BUFx4_ASAP7_75t_L, 4 fF

Each interface budget applies to both directions of the interface. The lanes' ready outputs are
held to 350 ps like their inputs, and ``cold_ready`` to 435 ps like the cold outputs. A lane input
therefore has 869 - 350 - 26 = 493 ps from the pin to the capture register, which is placed at the
west edge for that reason. Timed in func, ``scan_en`` would have to reach all scan flops, clock
gates and SRAM enables across the die within a 435 ps budget, so it is held at 0 by case analysis
there and timed in shift only.

The constraints take their derates from the corner that sign-off names. The flow times the slow
and fast corners in one session, where a derate holds for every corner, and reads the slow
corner's. Its hold repair therefore derates the clock paths at the fast corner's 1.05 while it
runs, so that it repairs the hold that sign-off sees and no more, and then mends any miss at the
slow corner's own derates. The margin of 10 ps covers the changes of routing, after which the
worst FF hold landed within about 2 ps of the margin (runs 30 to 33). On the routed design, before
leakage recovery, the cells of every FF hold path under 14 ps, the launching flop included, take the
next slower flavour of their footprint where setup at SS keeps 10 ps, so that the scan hops from
QN to SI that routing left nearest the margin gain hold without new cells or wires (run 34).

LVT is the library of synthesis, the clock tree and repair, and SLVT is limited to 25% of cells.
Leakage recovery after routing moves every data cell with setup slack to spare to the next slower
flavour of the same footprint (SLVT to LVT, LVT to RVT), keeping 10 ps of setup slack and output
edges under 55 ps. Routing leaves the worst setup slack anywhere from 5 to 30 ps in runs of one
netlist, so where it is under 12 ps the late paths' cells first take the next faster flavour of
their footprint, and recovery starts from 12 ps. Clock-tree cells keep their flavour. Leakage is a large share of the idle
standard-cell power at SS (0.63 of 1.58 mW on the release 1.0 layout, after this step), so the idle
ratio at SS depends on it. Placed timing at SS, with scan flops, gates, derates and uncertainty, must be
within 5% of the period (43 ps) before routing starts.

Scan
====

The block has full scan with 16 chains. Chains 0 to 14 hold the core_clk flops, cut into 15 strips
of equal count from west to east, and chain 15 holds the fab_clk flops. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. No chain mixes clocks, and the second stage of each synchronizer
follows its first stage in the chain, so that no chain ends on a first stage.

Flops are swapped to SDFH after the floorplan and stitched by location after global placement,
and the stitching connects the scan ports. In the RTL these ports are placeholders, with
``scan_in`` unused and ``scan_out`` tied to 0. SDFH has only a QN output, so each flop holds the
complement of the one before it, and a bit leaves a chain of n flops inverted when n is odd. The
chain lengths of each build are given in its placement record.
After the clock tree each chain is reordered by clock leaf, keeping its flops, its two ends and the
order of each synchronizer's two stages, so that neighbours in a chain share a gated branch and the
shift paths meet hold without the full skew between branches.

Clock gates, those inferred by synthesis included, are transparent while ``scan_en`` is high, and
the SRAM chip enables are held low. Shift runs at 100 MHz on both clocks.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - setup, hold, slew, capacitance, fanout, derates, port budgets, IR 2%, top layer M7
     - the sign-off command
   * - 2 samples a cycle (2.3 G samples/s) on a random page mix with the sweep running
     - workload run, line ``FIGURE samples_per_cycle``
   * - 11 cycles from acceptance to counter write, one-cycle forwarding
     - RTL assertions, and the latency and forwarding runs at the ports
   * - 50 ps clock slew at every tree pin, corner and mode
     - project script
   * - at least 95% of clock-trunk wire length on M5 to M7
     - project script
   * - idle standard-cell power at most 15% of full load
     - idle power script, at the typical and the slow corner
   * - SLVT share, utilization, 3:2 outline, pin sides, chains
     - floorplan check in CI
