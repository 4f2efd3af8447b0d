===============================
limestone-rip integration notes
===============================

limestone-rip is delivered as a hardened block of 292.842 x 195.210 um in ASAP7, with its own
supply mesh on M8 and M9, its signal pins on three edges, two clocks, two resets and 16 scan
chains. These notes give what a parent needs to place, connect, time and test it. The ports and
their behaviour are given in the limestone-rip interface document, and the design in the
limestone-rip specification. Figures come from the release run named in the README.

Views
=====

``make handoff`` builds the views from the signed-off database into ``build/flow/handoff/``, and
``make handoff-check`` holds them to the block. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Content
   * - ``limestone_rip.gds``
     - the merged layout, cells and macros included as the flow merges them
   * - ``limestone_rip.lef``
     - abstract: size, signal pins on M4 and M5, supply pins on M8 and M9, obstructions on M1
       to M7 over the whole block
   * - ``limestone_rip.v``
     - the scan-inserted final netlist, taps, fill and decap left out
   * - ``limestone_rip_slow.spef``, ``_typical``, ``_fast``
     - extracted parasitics at each extraction corner
   * - ``limestone_rip_func.sdc``, ``limestone_rip_shift.sdc``
     - each mode's constraints at the block's ports, as a parent reads them
   * - ``limestone_rip_func_slow.lib``, ``_func_typical``, ``_func_fast``, ``_shift_slow``,
       ``_shift_fast``
     - timing models of the ports at each corner of each mode

Placement and connection
========================

The views show the block in R0, where its signal pins sit on the die edge, 0.084 um deep. Mirrored
about its vertical axis it has the lane pins on the east edge and the cold pins on the west.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 66
     - ``sample0_*``, ``sample1_*``
   * - east
     - M4
     - 42
     - ``cold_*``
   * - south
     - M5
     - 134
     - ``ahb_*``, ``scan_*``, ``core_clk`` (centre), ``fab_clk``, ``core_rst_n``,
       ``ahb_hresetn``

The supply pins are the block's own M9 straps, 27 for VDD and 27 for VSS, 1.6 um wide on a
10.8 um pitch over the full core height, and its M8 straps, 17 for VDD and 18 for VSS, 1.6 um wide
on a 10.8 um pitch across the core width. The LEF gives their exact places. A parent grid lands on
them from above (M9 and higher) or joins the M9 straps directly at the same 10.8 um pitch, and
must feed every strap: the block's own drop assumes a source on each M9 strap along its length.
The block uses M1 to M7 everywhere inside its outline, so a parent routes over it on M8 and above
only, and keeps its own cells, taps and blockages out of the outline.

Clocks and resets
=================

``core_clk`` runs at 0.869 ns (1.15 GHz) and ``fab_clk`` at 2.0 ns or slower. The two are
asynchronous, and every crossing between them is synchronized inside the block. Both resets are
synchronous, and each is also synchronized into the other domain, so both clocks must run while
either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Behaviour
   * - ``core_rst_n`` alone
     - Low for at least 24 core cycles and at least 6 fab cycles. Blocks and drains the lanes,
       empties the cold queue, returns the registers, counts and histogram to their reset values
       and restarts the time base. The lanes accept again no later than 600 core cycles after
       release, once the init walk and the histogram clear have ended. An AHB access other than ID
       gets ERROR meanwhile.
   * - ``ahb_hresetn`` alone
     - Low for at least 8 fab cycles. The slave answers OKAY with ``ahb_hreadyout`` high and takes
       no transfer. Lanes, cold output, configuration and counts are not affected.
   * - both
     - Each meets its own minimum length, in any order, and the outcome is the union of the two.

Before the first core reset after power-up every output is undefined, so the parent must assert
``core_rst_n`` once before it uses the lanes, and ignore a handshake that appears to complete at
the first reset edge. The interface document, section Resets at the ports, gives the cycle-exact
behaviour.

Clock tree and port budgets
===========================

The block's clock trees are built and balanced inside it. The parent balances each clock to the
block's pin and times the block's ports against the mean arrival of the clock at the registers of
those ports.

.. list-table:: Insertion delay at register clock pins, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, minimum, mean, maximum
     - 388.0 / 411.7 / 432.8
     - 274.5 / 290.9 / 305.7
     - 216.3 / 232.3 / 248.4
   * - ``core_clk``, mean arrival at port registers
     - 372.5
     - 269.7
     - 216.2
   * - ``fab_clk``, minimum, mean, maximum
     - 73.1 / 73.5 / 74.0
     - 52.8 / 53.2 / 53.7
     - 42.8 / 43.3 / 43.7

The port budgets of the specification, section Timing, apply against that mean arrival: lanes
350 ps, cold output 435 ps, AHB 900 ps in and 800 ps out, the other ports 435 ps in func, and every
port 3.0 ns in shift. The hand-off constraints count their port delays from the clock edge at the
block's pin and give the mean arrivals in their header. The timing models carry the same arcs at
the pins.

Timing model scope
==================

The models time the ports against the clock pins: setup and hold of every input, and the earliest
and latest output arrival, at each corner of each mode. They were written from constraints
without a driving cell on the inputs, so that no input arc includes one, and in a session of one
corner each, so that no corner takes another's delays. The writer left the derates off the
clock-to-output arcs, and the finish step applies them (tools/README.rst). The check holds every
model figure to the block's own timing within 5 ps. ``scan_en`` has setup and hold arcs in the
shift models, against both clocks, and none in the func models, which hold it at 0. The models state no minimum period, pulse width or internal clock-tree
arc, and paths through the SRAMs rest on their typical-only views, so those figures are estimates.

Hold margin
===========

Flat timing across levels reads hold a few picoseconds worse than the block alone, because the
parent's clock tree and its on-chip variation reach into the block's paths. The block's worst
hold is 12.2 ps at FF. A parent that times the block by its models should leave at least
6 ps of hold at every port, and a flat run of the two levels is the final word.

Supply and IR drop
==================

The static drop of the block on its own is 0.88% of VDD and 0.85% of VSS, with a source on
every M9 strap (an estimate, with SRAM power from the specification). The drops of the levels add,
so the parent's grid, bumps and package must keep their own share of the 2% budget to
1.12% at the block's M9 straps.

Scan
====

The block has full scan in 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` common to all.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Notes
   * - 0 to 14
     - ``core_clk``
     - 1,693 or 1,694
     - strips from west to east
   * - 15
     - ``fab_clk``
     - 71
     - the AHB slave and the fabric side of the crossings

Shift runs at 100 MHz on both clocks with ``scan_en`` high, which opens every clock gate and holds
the SRAM chip enables low. ``scan_en`` is timed in shift like the other shift ports, against the
edges of both clocks with their edges aligned, so it may change from 0 to 3.0 ns after a shift edge
and must be steady from then until the next. SDFH has only a QN output, so a bit leaves a chain of n flops inverted
when n is odd. There is no capture mode: ``scan_en`` must stay low in functional operation, and the
tester captures with the functional clocks. ``make scan-shift`` simulates a shift through all
chains of the final netlist.

Firmware
========

After the AHB write that sets CONTROL.freeze completes, the block accepts no sample, and
STATUS.drained reads 1 no later than 2,048 core cycles (1.78 us) later, while no force_pass,
histogram access, histogram clear or TIME_SHIFT write is made meanwhile. STATUS.drained is exact,
so firmware may poll it instead of counting. Once drained, HIST_DATA returns the final counts of
every sample accepted before the freeze.

From release 1.1, COLD_LEVEL gives the records held by the cold queue and the highest level since the
mark was last cleared by STATUS_CLEAR bit 16. A parent that drains the cold port slowly sees the
level stay high, and a burst of idle reports shows as a high mark with a low level. ID tells the
releases apart: 0x4C520100 for release 1.0 and 0x4C520101 for release 1.1, where COLD_LEVEL
answers; release 1.0 answers that address with ERROR.

Release 1.1
===========

Release 1.1 is delivered with the same outline, pins and supply straps as release 1.0.
``make handoff`` builds its views from the ECO layout into ``build/eco/flow/handoff/``, beside
release 1.0's, with the same names and content, and ``make handoff-check`` holds them to the ECO
block. Compared on the clean-checkout builds of both releases, the abstract LEF of release 1.1 is
byte for byte that of release 1.0 and the layout's pin table is the same, so a parent places and
connects either release alike. The view check of release 1.1 passed with a worst gap of 4.3 ps
between the models and the block, as for release 1.0. The timing figures that change are those of
the grade report's release 1.1 section.


Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function at the same outline, pins and supply straps.
Every signal pin is placed at release 1.0's position, layer and size from a pin table taken from
release 1.0's final DEF, so a parent places and connects it as release 1.0 or 1.1.
``make r12-handoff`` builds its views into ``build/r12/flow/handoff/`` with the same names and
content as release 1.0's, ``make r12-handoff-check`` holds them to the release 1.2 block, and
``make r12-pin-compare`` compares its abstract LEF's pins (names, directions, uses, layers and
shapes) and size with release 1.0's. Its timing differs as the grade report's release 1.2 section
gives; the function, the registers and the interface are release 1.1's. Each timing model is
written in a session of its own corner and mode, from an SDC without ``set_driving_cell``, and the
view check held the five models within 3.6 ps of the block on run 46. Its clock latency at SS is
363.5 ps by sign-off's figures. Release 1.2 is not signed off (README).

Release 1.3
===========

Release 1.3 is release 1.1's function with three repairs (design review, section Release 1.3
repairs) at the same outline, pins and supply straps, built and checked as release 1.2 is. The parent
sees these differences from release 1.1:

* A refused access ends in ERROR also when a core reset follows the core's acknowledge.
* Reports waiting for ``cold_ready`` no longer hold STATUS.drained or a TIME_SHIFT change.
* The shift models carry setup and hold arcs of ``scan_en`` against both clocks.

Release 1.4
===========

Release 1.4 is the release to integrate. It is release 1.3 with the time-shift repair (design review,
finding F2) at the same outline, pins and supply straps, built and checked as release 1.2 is (``make
r12-gds``, ``make r12-handoff``, ``make r12-handoff-check`` and ``make r12-pin-compare``), and ID still
reads 0x4C520101. A TIME_SHIFT write that meets a running pass now keeps STATUS.shift_pending set, and
the lanes blocked, until that pass has ended, so a time-shift change can hold ready low for up to one
pass longer than before. An age pass that an epoch start or CONTROL.force_pass asks for during the
change runs after the init pass.

The view check held the five models within 3.0 ps of the block on run 52, and its clock latency at SS
is 345.3 ps by sign-off's figures.
