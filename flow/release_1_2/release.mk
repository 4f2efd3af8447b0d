# Release 1.2: a full layout of the release 1.1 function (the frozen RTL with eco/rtl.patch), built from
# the patched copy of the sources in build/r12/src, into its own work folder build/r12/flow, with its own
# flow settings (flow/release_1_2/config.mk). Release 1.0's build and settings stay as they are.
R12_DIR    ?= r12
R12_HOME    = $(shell mkdir -p build && realpath build)/$(R12_DIR)
R12_SRC     = $(R12_HOME)/src
R12_WORK   ?= $(R12_HOME)/flow
R12_RESULTS = $(R12_WORK)/results/asap7/$(DESIGN)/base
R12_CONFIG  = signoff/limestone_rip_1_2.toml
# the hooks of release 1.2, by the stage that runs them
R12_FLOW    = FLOW_CONFIG=flow/release_1_2/config.mk \
              CHECK_FLOORPLAN_SETTINGS=CHECK_UTILIZATION=report \
              FLOW_STAGE_3_FILES="flow/release_1_2/place_skip_io.tcl flow/release_1_2/pins.tcl flow/release_1_2/pins_1_0.tcl" \
              FLOW_STAGE_5_FILES="flow/release_1_2/flavour_before_hold.tcl flow/recovery_procs.tcl"
R12_MAKE    = $(MAKE) --no-print-directory -C $(R12_SRC) WORK_HOME=$(R12_WORK) THREADS=$(THREADS) ECO_COPY=1 $(R12_FLOW) \
              $(R12_SYNTH_SETTINGS)

.PHONY: r12-src r12-synth r12-place r12-cts r12-route r12-gds pin-table

# the patched copy, made as release 1.1's is
r12-src:
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R12_DIR)

r12-synth: r12-src
	$(R12_MAKE) synth

r12-place: r12-src
	$(R12_MAKE) place

r12-cts: r12-src
	$(R12_MAKE) cts

r12-route: r12-src
	$(R12_MAKE) route

r12-gds: r12-src
	$(R12_MAKE) gds

# The pin table of release 1.2, from release 1.0's final DEF; its output is committed.
pin-table: gds
	python3 flow/pin_table.py $(FINAL_DEF) --out flow/release_1_2/pins_1_0.tcl \
	  --source "release 1.0's final DEF (make gds)"

# What the added cells and hold cells of a routed layout buy (release 1.2 record). In the copy it reads
# the copy's work folder: make r12-diagnosis, or with R12_WORK for another run's folder.
DIAG_DIR = $(CHECK_DIR)/diagnosis
.PHONY: layout-diagnosis r12-diagnosis
layout-diagnosis: cell-growth
	mkdir -p $(DIAG_DIR)
	DIAG_LAYOUT=$(RESULTS_DIR)/6_final.odb DIAG_SPEF=$(RESULTS_DIR)/6_final.spef DIAG_SDC=constraints/func.sdc \
	  DIAG_LIBS="$$CHECK_LIBS_slow" DIAG_OUT=$(DIAG_DIR)/added.txt \
	  $(CHECK_ROUTER) flow/release_1_2/added_cells.tcl > $(DIAG_DIR)/added.log 2>&1 || { tail -5 $(DIAG_DIR)/added.log; exit 1; }
	DIAG_LAYOUT=$(RESULTS_DIR)/6_final.odb DIAG_SPEF=$(RESULTS_DIR)/6_final.spef DIAG_SDC=constraints/func.sdc \
	  DIAG_LIBS="$$CHECK_LIBS_fast" DIAG_OUT=$(DIAG_DIR)/hold.txt \
	  $(CHECK_ROUTER) flow/release_1_2/hold_cells.tcl > $(DIAG_DIR)/hold.log 2>&1 || { tail -5 $(DIAG_DIR)/hold.log; exit 1; }
	python3 flow/release_1_2/diagnose.py --added $(DIAG_DIR)/added.txt --placed $(GROWTH_DIR)/placement.cells \
	  --hold $(DIAG_DIR)/hold.txt > $(DIAG_DIR)/diagnosis.txt 2>&1; status=$$?; cat $(DIAG_DIR)/diagnosis.txt; exit $$status

r12-diagnosis: r12-src
	$(R12_MAKE) layout-diagnosis

# The hold-padded ends of the diagnosis timed again in OpenROAD's timer (which reads the layout as DEF)
# and compared with the router's slack: where the two timers differ, hold repair pads against the
# router's reading.
.PHONY: layout-hold-timers r12-hold-timers hold-compare-bad
layout-hold-timers: layout-diagnosis
	FLOW_HOME=$(FLOW_HOME) HT_DEF=$(RESULTS_DIR)/6_final.def HT_SPEF=$(RESULTS_DIR)/6_final.spef HT_SDC=constraints/func.sdc \
	  HT_LIBS="$$CHECK_LIBS_fast" HT_ENDS=$(DIAG_DIR)/hold.txt HT_OUT=$(DIAG_DIR)/hold_openroad.txt \
	  openroad -threads $(THREADS) -exit flow/release_1_2/hold_timers.tcl > $(DIAG_DIR)/hold_openroad.log 2>&1 || \
	  { tail -5 $(DIAG_DIR)/hold_openroad.log; exit 1; }
	python3 flow/release_1_2/compare_hold.py $(DIAG_DIR)/hold.txt $(DIAG_DIR)/hold_openroad.txt \
	  > $(DIAG_DIR)/hold_timers.txt 2>&1; status=$$?; cat $(DIAG_DIR)/hold_timers.txt; exit $$status

r12-hold-timers: r12-src
	$(R12_MAKE) layout-hold-timers

# two lists that name different ends must fail the comparison
hold-compare-bad:
	mkdir -p $(CHECK_DIR)
	! python3 flow/release_1_2/compare_hold.py tests/cases/hold_router.txt tests/cases/hold_openroad_bad.txt \
	  > $(CHECK_DIR)/hold_compare_bad.log 2>&1
	grep -q '^FAIL compare_hold: the lists differ in 2 ends' $(CHECK_DIR)/hold_compare_bad.log

# the project's own sign-off scripts on release 1.2's layout, by the copy's own rules
.PHONY: r12-own-checks r12-scan-shift r12-trunk-layers r12-check r12-recovery-start r12-cell-growth
r12-own-checks: r12-src
	$(R12_MAKE) -k own-checks xcheck

r12-scan-shift: r12-src
	$(R12_MAKE) scan-shift

r12-trunk-layers: r12-src
	$(R12_MAKE) trunk-layers

# floorplan and scan check on release 1.2's placement: same die, core, keep-outs, pins, macros, chains
# and layers as release 1.0, utilization reported
r12-check: r12-src
	$(R12_MAKE) check

# placed standard cells, taps, fill and decap aside, against release 1.2's goal
R12_CELL_GOAL = 105000
r12-cell-growth: r12-src
	$(R12_MAKE) cell-growth CELL_GROWTH_MAX=$(R12_CELL_GOAL)

# the routed database ahead of leakage recovery, which the frozen check compares with
r12-recovery-start: r12-src
	$(R12_MAKE) recovery-start

# hand-off views of release 1.2, built and checked by the copy's own rules into build/r12/flow/handoff
.PHONY: r12-handoff r12-handoff-check r12-pin-compare r12-pin-compare-bad
r12-handoff: r12-gds
	$(R12_MAKE) handoff

r12-handoff-check: r12-gds
	$(R12_MAKE) handoff-check

# Release 1.2's abstract LEF carries release 1.0's pins: names, directions, layers and shapes.
R12_HANDOFF_LEF = $(R12_WORK)/handoff/$(DESIGN).lef
r12-pin-compare: $(HANDOFF_DIR)/$(DESIGN).lef r12-handoff
	cd handoff && python3 compare_lef_pins.py $(HANDOFF_DIR)/$(DESIGN).lef $(R12_HANDOFF_LEF)

# a LEF with one pin moved
r12-pin-compare-bad:
	mkdir -p $(CHECK_DIR)
	! (cd handoff && python3 compare_lef_pins.py ../tests/cases/handoff_bad.lef ../tests/cases/lef_pins_moved.lef) \
	  > $(CHECK_DIR)/lef_pins_bad.log
	grep -q '^FAIL lef_pins: pin clk shapes' $(CHECK_DIR)/lef_pins_bad.log

# the early check of the placed layout, the final database check and the equivalence proof
.PHONY: r12-early r12-flow-check r12-equiv r12-xcheck
r12-early: r12-place
	signoff run $(R14_CONFIG) --early $(R12_RESULTS)/3_place.def

r12-flow-check: r12-gds
	$(R12_MAKE) flow-check

r12-equiv: r12-gds
	$(R12_MAKE) equiv

# Sign-off of release 1.2: the command's checks, then the project's own scripts on its layout and its
# hand-off views. The comparison of its LEF with release 1.0's runs after both are built (make signoff).
.PHONY: r12-signoff r12-release
r12-signoff: r12-gds
	status=0; \
	$(R12_MAKE) recovery-start || status=1; \
	signoff run $(R12_CONFIG) -j 4 || status=1; \
	$(MAKE) --no-print-directory -k r12-own-checks r12-handoff-check || status=1; \
	exit $$status

# the release bars, on the same build
r12-release: r12-gds
	$(R12_MAKE) recovery-start
	signoff run $(R12_CONFIG) --release -j 4

# Release 1.4 is the layout of this flow signed off at the locked limits alone, without release 1.2's
# recovery goals: its function checks, its whole sign-off with the project's own scripts, views, broken
# copies and unit proofs run in the copy, and its release bars.
R14_CONFIG = signoff/limestone_rip_1_4.toml
.PHONY: r14-function r14-signoff r14-release
r14-function: r12-src
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants -j 8

r14-signoff: r12-gds
	status=0; \
	$(R12_MAKE) recovery-start || status=1; \
	signoff run $(R14_CONFIG) -j 4 || status=1; \
	$(R12_MAKE) -k own-checks own-checks-bad xcheck xcheck-bad handoff-check handoff-check-bad \
	  assertions-bad formal formal-bad || status=1; \
	exit $$status

r14-release: r12-gds
	$(R12_MAKE) recovery-start
	signoff run $(R14_CONFIG) --release -j 4 --out build/signoff/limestone_rip_1_4_release

# The project's hand-off targets take the full layout along.
ifeq ($(ECO_COPY)$(ECO_WITH_HANDOFF),1)
handoff: r12-handoff
handoff-check: r12-handoff-check
endif

# power split of a routed layout (release 1.2 record), at the slow and typical corners, from the
# parasitics and activity dumps of its idle-power check (make idle-power first)
PS_SESSION = PS_SDC=constraints/func.sdc PS_SCOPE=power_trace/bench/dut PS_LAYOUT=$(RESULTS_DIR)/6_final.odb \
             PS_VCDS="full $(CHECK_DIR)/idle_power/full/dump.vcd idle $(CHECK_DIR)/idle_power/idle/dump.vcd"
.PHONY: power-split r12-power-split
power-split:
	mkdir -p $(CHECK_DIR)/power_split
	for corner in slow typical; do \
	  $(PS_SESSION) PS_CORNER=$$corner PS_LIBS="$$(eval echo \$$CHECK_LIBS_$$corner)" \
	    PS_SPEF=$(CHECK_DIR)/idle_power/power_$$corner.spef \
	    $(CHECK_ROUTER) flow/release_1_2/power_split.tcl > $(CHECK_DIR)/power_split/$$corner.log 2>&1 || \
	    { tail -5 $(CHECK_DIR)/power_split/$$corner.log; exit 1; }; \
	  grep -h '^power' $(CHECK_DIR)/power_split/$$corner.log; \
	done

r12-power-split: r12-src
	$(R12_MAKE) power-split

# layout picture of the routed full layout (release 1.4), for the record
.PHONY: r12-picture
r12-picture: r12-gds
	mkdir -p runs $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R12_RESULTS)/6_final.def PICTURE_FILE=runs/release_1_4_routed.png \
	PICTURE_WIDTH=800 PICTURE_ROUTES=1 openroad -no_init -exit flow/picture.tcl > $(CHECK_DIR)/r12_picture.log 2>&1 || \
	  { tail -5 $(CHECK_DIR)/r12_picture.log; exit 1; }

# DRC windows read by the full layout's sign-off runs (the plain draw and the seeds), from their run
# folders, into release 1.4's record
R12_DRC_RUNS ?=
.PHONY: r12-drc-windows
r12-drc-windows:
	$(PYTHON_EXE) eco/drc_windows.py --die 292.842 195.210 --columns 30 --rows 20 $(R12_DRC_RUNS) \
	  --out runs/release_1_4_drc_windows.txt
