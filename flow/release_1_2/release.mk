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
              FLOW_STAGE_3_FILES="flow/release_1_2/place_skip_io.tcl flow/release_1_2/pins.tcl flow/release_1_2/pins_1_0.tcl"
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
	  --hold $(DIAG_DIR)/hold.txt | tee $(DIAG_DIR)/diagnosis.txt

r12-diagnosis: r12-src
	$(R12_MAKE) layout-diagnosis

# the project's own sign-off scripts on release 1.2's layout, by the copy's own rules
.PHONY: r12-own-checks r12-scan-shift r12-trunk-layers r12-check r12-recovery-start r12-cell-growth
r12-own-checks:
	$(R12_MAKE) -k own-checks xcheck

r12-scan-shift:
	$(R12_MAKE) scan-shift

r12-trunk-layers:
	$(R12_MAKE) trunk-layers

# floorplan and scan check on release 1.2's placement: same die, core, keep-outs, pins, macros, chains
# and layers as release 1.0, utilization reported
r12-check: r12-src
	$(R12_MAKE) check

r12-cell-growth:
	$(R12_MAKE) cell-growth

# the routed database ahead of leakage recovery, which the frozen check compares with
r12-recovery-start:
	$(R12_MAKE) recovery-start
