=======================
limestone-rip interface
=======================

limestone-rip is seen from outside through two sample lanes and a cold-page output on core_clk,
an AHB-Lite slave on fab_clk, and the scan ports. The behaviour behind them (page map, bins,
sweep, cold rules and the derivation of the sizes) is given in the limestone-rip specification,
and the section names below refer to it.

Ports
=====

All ports are single-ended and named as in the top module ``limestone_rip``. Inputs are sampled
at the rising edge of their clock. ``sampleN_ready`` and the ``cold_*`` outputs come from
registers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 11 9 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 0.869 ns (1.15 GHz), centre of the south edge
   * - ``fab_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns (500 MHz) or slower, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - south
     - core reset, active low, synchronous
   * - ``ahb_hresetn``
     - in
     - 1
     - fab_clk
     - south
     - AHB reset, active low, synchronous
   * - ``sample0_valid``, ``sample1_valid``
     - in
     - 1
     - core_clk
     - west
     - lane holds a sample
   * - ``sample0_ready``, ``sample1_ready``
     - out
     - 1
     - core_clk
     - west
     - lane takes a sample at this edge if valid is high
   * - ``sample0_page``, ``sample1_page``
     - in
     - 30
     - core_clk
     - west
     - page number, region in bits 29:24
   * - ``sample0_write``, ``sample1_write``
     - in
     - 1
     - core_clk
     - west
     - access was a write
   * - ``cold_valid``
     - out
     - 1
     - core_clk
     - east
     - a cold record is presented
   * - ``cold_ready``
     - in
     - 1
     - core_clk
     - east
     - consumer takes the record at this edge
   * - ``cold_page``
     - out
     - 30
     - core_clk
     - east
     - page number of the record
   * - ``cold_region``
     - out
     - 6
     - core_clk
     - east
     - ``cold_page[29:24]``, repeated for the consumer
   * - ``cold_cause``
     - out
     - 1
     - core_clk
     - east
     - 0 reuse past budget, 1 idle past threshold
   * - ``cold_write``
     - out
     - 1
     - core_clk
     - east
     - write bit of the sample for a reuse record, 0 for an idle record
   * - ``cold_epoch``
     - out
     - 2
     - core_clk
     - east
     - now[12:11] as read by the bank operation that made the record
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fab_clk
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - south
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - south
     - transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - fab_clk
     - south
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - fab_clk
     - south
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - south
     - previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - south
     - this slave's transfer completes
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - south
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - south
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - chain inputs, bits 0 to 14 on core_clk and bit 15 on fab_clk
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - chain outputs, inverted after a chain of an odd number of flops

The port budgets and the shift-mode clocks are given in the specification, sections Timing and
Scan. The scan ports are connected to the chains when the chains are stitched. In RTL simulation
``scan_in`` has no effect and ``scan_out`` is 0.

Sample lanes
============

The two lanes are identical and independent. A sample is accepted at a rising edge of core_clk at
which its valid and ready are both high, and the page and write bit are taken at that edge. Ready
is a register and does not depend on valid in the same cycle. A source may hold valid and change
the page while ready is low, and may drop valid without a transfer. Both lanes can be accepted at
one edge.

Ready is low while the lanes are blocked or stopped (specification, Flow control and queue sizes).
With both lanes valid in each cycle on a random page mix and the sweep running, stop is raised so
rarely that the lanes take 2.0 samples a cycle over any test window. A pass forced by
CONTROL.force_pass in the second half of an epoch is urgent from its start until the epoch ends,
and ready can then be low for up to 512 cycles. If it runs across an epoch start, it is urgent
again only from now[10], and the age pass that the epoch start called for follows it, so the two
can hold ready low for up to 1,040 cycles (specification, Epoch deadline). While the sweep is
paused and no sample has arrived since the previous epoch start, ready is low for one cycle at the
next epoch start, or from then on if a skip is counted (specification, Schedule).

An accepted sample is counted in SAMPLE_COUNT and, when its bank is not tracked, in
UNTRACKED_COUNT. An untracked sample has no other effect, except that it counts as sample activity
of the sweep's schedule (specification, Schedule). At 18 banks a page is untracked when bits
13:9 of its slot are 18 or more (specification, Page map), which is 44% of a uniform page mix. A
tracked sample changes the histogram and the cold output as given in the specification, section
Sample processing. An uncontended hit is written to its counter 11 core cycles after acceptance.

Cold output
===========

A record is presented with ``cold_valid`` high and is taken at a rising edge at which
``cold_ready`` is also high. The record is held unchanged while ``cold_valid`` is high and
``cold_ready`` is low. ``cold_ready`` may be low for any time. Reports are then deferred in the
banks and counted in DEFERRED_COUNT, and no sample or sweep waits. Reports that wait in the banks
or the cold queue hold neither STATUS.drained nor a TIME_SHIFT change, and they are not sample
activity of the sweep's schedule.

Records made by one bank leave in the order in which the bank made them. The order between
records of different banks is free. A record that enters the cold queue is counted in
COLD_COUNT and leaves the port once, unless a core reset empties the queue first.

AHB-Lite slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification (sections on transfers, slave
response and the ERROR response). It takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high. NONSEQ and SEQ transfers are handled alike, so a burst is a sequence
of single accesses. IDLE and BUSY transfers get a zero-wait OKAY and have no effect.

Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses are accepted. A transfer of
another size, to an unaligned or unmapped address, or a write to ID or another read-only register
gets the two-cycle ERROR response and has no effect. A read of a write-only register (STATUS_CLEAR
or HIST_CLEAR) returns 0 with OKAY and has no effect.

ID is answered by the slave with no wait states. Any other access needs the core and takes the
round trip of the configuration handshake as wait states. The number of wait states depends on the
clock phases and is not fixed. A write completes once the core has performed it, so a read issued
after a completed write returns the stored value. The handshake assumes no ratio between the two
clocks, so ``fab_clk`` may run slower than 500 MHz, and the testbench runs its AHB test at 3.5 ns as
well as at 2.0 ns.

Registers
=========

Addresses are byte addresses of 32-bit words. Unlisted bits read 0 and are ignored on writes.
Reset values are those after a core reset, and an AHB reset alone changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4C520101
     - block identifier and release, answered by the slave (0x4C520100 in release 1.0)
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - sweep enable, freeze, forced pass
   * - 0x0008
     - STATUS
     - RO
     - 0x00000002
     - state of the walk, drain and sweep, sticky errors
   * - 0x000C
     - STATUS_CLEAR
     - WO
     -
     - clears sticky STATUS bits
   * - 0x0010
     - TIME_SHIFT
     - RW
     - 0
     - [4:0] shift, a value above 19 is stored as 19
   * - 0x0014
     - IDLE_THRESHOLD
     - RW
     - 0x00000FFF
     - [11:0] idle threshold of the sweep, in ticks
   * - 0x0018
     - COARSE_TIME
     - RO
     - 0
     - [12:0] ``now`` when the core performs the read
   * - 0x001C
     - HIST_INDEX
     - RW
     - 0
     - [10:0] counter index {region, bin}
   * - 0x0020
     - HIST_DATA
     - RO
     - 0
     - counter at HIST_INDEX, then HIST_INDEX increments modulo 2,048
   * - 0x0024
     - HIST_CLEAR
     - WO
     -
     - clears one counter or all
   * - 0x0028
     - SAMPLE_COUNT
     - RO
     - 0
     - samples accepted on both lanes, including untracked ones, wraps at 2^32
   * - 0x002C
     - UNTRACKED_COUNT
     - RO
     - 0
     - accepted samples with an untracked bank, wraps at 2^32
   * - 0x0030
     - DEFERRED_COUNT
     - RO
     - 0
     - cold reports deferred for a full cold buffer, saturates at 2^32 - 1
   * - 0x0034
     - COLD_COUNT
     - RO
     - 0
     - records pushed into the cold queue, wraps at 2^32
   * - 0x0038
     - COLD_LEVEL
     - RO
     - 0
     - [9:0] level of the cold queue, [25:16] its high-water mark (release 1.1; unmapped in 1.0)
   * - 0x0100 + 4r
     - BUDGET[r], r = 0 to 63
     - RW
     - 0x00000FFF
     - [11:0] budget of region r, in ticks

The STATUS reset value is the value read once the init walk after the reset has ended.

.. list-table:: ID
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:16
     - block
     - 0x4C52
     - the block, "LR" in ASCII
   * - 15:8
     - major
     - 0x01
     - major release of the register map; a major release may move or remove registers
   * - 7:0
     - minor
     - 0x01
     - minor release; a minor release only adds registers or fields (0x00 release 1.0, 0x01
       release 1.1, which adds COLD_LEVEL and STATUS_CLEAR bit 16)

.. list-table:: COLD_LEVEL (release 1.1)
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Function
   * - 9:0
     - level
     - 0
     - records held by the cold queue, as registered at the last cold clock edge before the core
       performs the read, 0 to 515
   * - 25:16
     - mark
     - 0
     - highest level since the last clear of the mark or the last core reset

The level is the number of records that have entered the cold queue and have not yet been taken
at the cold port: the records in the queue's two macros (0 to 512) and those in its output stage,
which are a macro read in flight and up to three output slots, the record presented on the cold
port included. A record counts from the edge at which it enters the queue (counted in COLD_COUNT)
to the edge at which it is taken with ``cold_valid`` and ``cold_ready`` high. The limestone-rip
specification, section Cold-queue level, derives the bound of 515.

The level and the mark are registers of the cold clock. At each of its edges they take the level
held just before the edge, so the level read lags the queue by one or two core cycles, and equals it
once no record has entered or left for two cycles: the cold clock runs for at least one edge after
each push and pop. A read returns the level and the mark as registered at one edge, and the mark is
never below the level read with it.
A write of 1 to STATUS_CLEAR bit 16 clears the mark: it sets the mark to the level at the edge that
takes the clear, which is at most three core cycles after the core performs the write and before
any later access is performed. When a clear, a push and a pop meet at one edge, the mark becomes
the level before that edge's push and pop, and the push and the pop count at the next edge like any
other change, so the mark then reads the larger of the two levels. A core reset sets the level and
the mark to 0. An AHB reset alone changes neither, and a clear that the AHB reset abandons before the
core performs it has no effect.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - sweep_enable
     - 1
     - age passes run with idle reports, 0 pauses the sweep
   * - 1
     - freeze
     - 0
     - blocks both lanes, the sweep keeps running
   * - 2
     - force_pass
     - 0
     - a write of 1 starts an age pass if none is active, reads 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - init_busy
     - 0
     - an init walk is running
   * - 1
     - drained
     - 1
     - no sample between the lane capture registers and the histogram SRAM writes
   * - 2
     - catchup_busy
     - 0
     - a catch-up pass is running
   * - 4:3
     - skip_count
     - 0
     - epochs skipped while paused and idle, saturates at 3
   * - 5
     - hist_overflow
     - 0
     - sticky, a counter saturated
   * - 6
     - parity_error
     - 0
     - sticky, an entry with a parity error was found
   * - 7
     - shift_pending
     - 0
     - a TIME_SHIFT write waits for the drain and for the end of a running pass

An access other than ID during an init walk is answered with ERROR, so a completed read of
STATUS always returns init_busy as 0. Firmware recognizes the end of a walk by the first access that
completes with OKAY.

.. list-table:: STATUS_CLEAR and HIST_CLEAR
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bit
     - Write of 1
   * - STATUS_CLEAR
     - 5
     - clears STATUS.hist_overflow
   * - STATUS_CLEAR
     - 6
     - clears STATUS.parity_error
   * - STATUS_CLEAR
     - 16
     - clears COLD_LEVEL.mark to the level at that time (release 1.1)
   * - HIST_CLEAR
     - 0
     - clears the counter at HIST_INDEX, then HIST_INDEX increments modulo 2,048
   * - HIST_CLEAR
     - 1
     - clears all 2,048 counters (a walk of 256 cycles), HIST_INDEX is unchanged

A HIST_CLEAR write with both bits set clears all counters and leaves HIST_INDEX unchanged. A write that
clears all counters completes on AHB only when every histogram bank has finished its walk of 256
words, so every update that reaches a histogram bank after the write completes is counted from 0.

The histogram is read by writing HIST_INDEX once and reading HIST_DATA repeatedly, which returns
the counters in index order. The index of a counter is {region[5:0], bin[4:0]}, so the 32 bins of
one region are consecutive.

A write to TIME_SHIFT, a BUDGET or CONTROL.sweep_enable applies to the samples accepted, and the
passes started, after the write completes. For those between the arrival of the request at the
core and the completion of the write, either value can apply. A write to IDLE_THRESHOLD applies to
the words that the sweep visits after the write completes, so a pass running at the write can
report by either value. A write to TIME_SHIFT sets shift_pending and is followed by the walk
described in the specification, section Time-shift change. A pass running at the write keeps the
old shift to its end, so its idle reports are made by the old shift. Firmware writes TIME_SHIFT again only
after shift_pending reads 0.

Freeze and drain
================

After the AHB write that sets CONTROL.freeze completes, no sample is accepted, and STATUS.drained
reads 1 no later than 2,048 core cycles (1.78 us) later. STATUS.drained is exact, so firmware may
also poll it. The bound holds while no force_pass, histogram access, histogram clear or TIME_SHIFT
write is made during those cycles. Once drained, HIST_DATA reads return the final counts of all
samples accepted before the freeze.

Resets at the ports
===================

Let R0 be the first core_clk edge at which ``core_rst_n`` is sampled low and R1 the first edge at
which it is sampled high again. ``core_rst_n`` must be low for at least 24 core cycles and at
least 6 fab cycles, and ``ahb_hresetn`` for at least 8 fab cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Behaviour at the ports
   * - core reset, lanes
     - Both ready outputs are low at edge R0+1 and later, so no sample is accepted after R0. A
       sample accepted at R0 is discarded and leaves no trace after the reset. Ready stays low
       until the init walk and the histogram clear have ended, no later than 600 core cycles
       after R1.
   * - core reset, cold output
     - ``cold_valid`` is low at edge R0+1 and later. A record taken at R0 or before is a valid
       record. The cold queue is empty after the reset.
   * - power-on reset
     - Before R0 of the first core reset after power-up, all outputs are undefined, so a
       handshake that appears to complete at that R0 carries no record and is ignored. From
       R0+1 on the rows above apply.
   * - core reset, AHB
     - ID is answered normally throughout. An access outstanding at R0 completes with ERROR, or
       with OKAY if the core had performed it just before R0, in which case the reset undoes it.
       Any other access issued after R0 and before the init walk has ended gets ERROR and has no
       effect.
   * - core reset, state
     - Registers, counts and status bits take their reset values, the histogram reads 0 and all
       last-touch entries are invalid. ``now`` is 0 after edge R1+1 and k after edge R1+1+k
       (the shift is 0 after a core reset).
   * - AHB reset
     - From the second fab_clk edge at which ``ahb_hresetn`` is sampled low, and while it stays
       low, the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no
       transfer. An access in progress is abandoned and may or may not take effect
       in the core. Lanes, cold output, configuration and counts are not affected.
   * - first access after a reset
     - After an AHB reset of at least the minimum length, an access in the first cycle after the
       release completes normally. After a core reset, an access other than ID gets ERROR until
       the init walk has ended.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource, or states
that their order is free. Lanes are served in the order lane 0, then lane 1, wherever they meet in
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - both lanes to one bank in one cycle
     - Both samples are queued and lane 0 is served first. Lane 1 waits at least one cycle, so its
       latency exceeds 11 cycles, and its age is taken at the time of its own operation.
       Nothing is lost.
   * - both lanes to one word in one cycle, different entries
     - Served as two read-modify-writes of the word in lane order. The second takes the word
       written by the first, so both entries are updated.
   * - both lanes to one entry in one cycle, different pages
     - Lane 0's sample is processed first. Lane 1's sample then finds lane 0's tag, misses and
       installs its page.
   * - both lanes to one page in one cycle
     - Lane 0's sample is processed as usual. Lane 1's sample then hits with age 0 and counts in
       bin 0 of the region, and clears the cold bit, since age 0 is within any budget. A reuse
       record made by lane 0 is still delivered.
   * - one page on consecutive cycles of one lane
     - The second sample is stalled a cycle and reads the entry written by the first. Each takes
       the time of its own operation, so at shift 0 the second has age 2 and counts in bin 1.
   * - a sample and the sweep on one word
     - The bank serves them one after the other, and the order is free. Each sees the word
       written by the other. The histogram counts are the same in either order. The cold records
       are those of the order served, so one order can give an idle record where the other gives
       a reuse record or none.
   * - one counter from several banks in one cycle
     - Merged by the crossbar into one update whose count is the number of samples.
   * - one counter in consecutive cycles
     - Forwarded at the histogram bank at one update a cycle. The counter ends at its old value
       plus the number of updates, saturated at 2^32 - 1.
   * - HIST_DATA read against updates
     - The read is atomic. It returns the counter between two updates and includes all updates
       accepted by the histogram bank before it. Whether the updates of samples still in the banks
       are included is free. After a freeze has drained the value is exact.
   * - single clear against updates
     - Each update is counted either before the clear, and cleared with it, or after it, and
       not lost or counted twice.
   * - clear of all counters against updates
     - Updates arriving during the walk are held and added after it. A HIST_DATA read or a single
       clear issued after the clear write completes sees the cleared histogram plus the updates
       that followed it.
   * - sticky STATUS bit set and cleared in one cycle
     - The order is free and the bit may read 0 or 1.
   * - cold report with the bank's cold buffer full
     - No record. The entry keeps cold 0, DEFERRED_COUNT increments, and the page is reported
       by a later pass or hit.
   * - cold report with the cold queue full
     - The collector holds its inputs, the banks' buffers fill and further reports are deferred
       as above. Records already queued are kept.
   * - pop and push on one cold-queue macro
     - The pop is served and the push waits one cycle. Nothing is lost and the queue order is
       kept. At the port this is at most a one-cycle gap between records.
   * - AHB access during a core reset
     - ERROR except ID, as in Resets at the ports.
   * - AHB access during the init walk after a reset
     - ERROR except ID, with no effect.
   * - AHB access during a time-shift walk
     - ERROR except ID, with no effect. Before the walk starts (shift_pending 1) accesses complete
       normally.
   * - AHB access during a clear of all counters
     - A HIST_DATA read or HIST_CLEAR write is performed after the walk. Other registers are
       accessed normally.
   * - CONTROL.force_pass while a pass is active
     - Ignored.
   * - lane valid while epochs were skipped
     - Ready is already low. The catch-up pass starts, and ready rises when it has ended (512
       cycles at shift 0).
   * - lane valid at an epoch start that may count a skip
     - Let E be the edge at which now[10:0] becomes 0. A sample accepted at E+1 counts as activity
       of the ending epoch, so no skip is counted and an age pass without idle reports runs. A
       sample accepted at E counts in the same way. Ready is low at E+2 only.
   * - epoch start during a running pass
     - The running pass is not restarted. An age pass that the epoch start called for follows it.
       With the sweep paused and no sample activity a skip is counted as usual.
