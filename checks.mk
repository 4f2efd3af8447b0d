# checks that CI and sign-off run on top of the flow

SIGNOFF_CONFIG = signoff/limestone_rip.toml
DOCS           = $(wildcard doc/*.rst runs/*.rst README.rst)

.PHONY: ci docs function early

# CI checks the function of release 1.0's sources and of the patched design of release 1.4, and builds
# release 1.4's layout; make signoff signs that layout off.
# The function checks and release 1.2's layout run side by side; the layout's steps run in order, since
# they share one work folder, and each without parallel jobs, since the flow's own make rules are not
# written for them.
.PHONY: ci-function ci-layout
ci: docs
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory -j1 function
	$(MAKE) --no-print-directory -j1 r14-function

ci-layout:
	$(MAKE) --no-print-directory -j1 r12-early
	$(MAKE) --no-print-directory -j1 r12-check
	$(MAKE) --no-print-directory -j1 check-bad
	$(MAKE) --no-print-directory -j1 r12-flow-check
	$(MAKE) --no-print-directory -j1 flow-check-bad
	$(MAKE) --no-print-directory -j1 r12-equiv
	$(MAKE) --no-print-directory -j1 handoff-check-bad
	$(MAKE) --no-print-directory -j1 r12-pin-compare-bad
	$(MAKE) --no-print-directory -j1 cell-growth-goal-bad
	$(MAKE) --no-print-directory -j1 hold-compare-bad

docs:
	for file in $(DOCS); do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# no control output unknown after reset, in four states; fails on an unreset core
XCHECK = $(FOUR_STATE_SIM) -f tb/sim.f $(sort $(wildcard rtl/*.v)) tests/xcheck/tb_xcheck.sv --top tb_xcheck --seed 1

.PHONY: xcheck xcheck-bad

xcheck:
	mkdir -p $(LOG_DIR)
	$(XCHECK) > $(LOG_DIR)/xcheck.log 2>&1 || true
	grep -q '^XCHECK PASS' $(LOG_DIR)/xcheck.log

xcheck-bad:
	mkdir -p $(LOG_DIR)
	$(XCHECK) +no_core_reset > $(LOG_DIR)/xcheck_bad.log 2>&1 || true
	grep -q '^XCHECK FAIL' $(LOG_DIR)/xcheck_bad.log

# own sign-off scripts, on the final layout and netlist
CHECK_DIR      = $(WORK_HOME)/checks
FINAL_LAYOUT   = $(RESULTS_DIR)/6_final.odb
FINAL_NETLIST  = $(RESULTS_DIR)/6_final.v
PLACED_LAYOUT  = $(RESULTS_DIR)/3_place.odb
PLACED_NETLIST = $(RESULTS_DIR)/3_place.v

CLOCK_SLEW_LIMIT_PS   = 50
TRUNK_LAYERS          = M5 M6 M7
TRUNK_SHARE_LIMIT_PCT = 95
IDLE_RATIO_LIMIT_PCT  = 15
SLVT_LIMIT_PCT        = 25

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LIBS    = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
export CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
export CHECK_RC_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
export CHECK_RC_SETTINGS  = $(PLATFORM_DIR)/setRC.tcl
export CHECK_WORK         = $(CHECK_DIR)
export CHECK_LIBS_slow    = $(call CELL_LIBS,SS) $(MACRO_LIBS)
export CHECK_LIBS_fast    = $(call CELL_LIBS,FF) $(MACRO_LIBS)
export CHECK_LIBS_typical = $(call CELL_LIBS,TT) $(MACRO_LIBS)
CHECK_MODELS = "tb/macros/*.v" "tb/cells/*.v"

# Power falls back to the placed design, with estimated wires, until the flow has a final layout.
POWER_LAYOUT  = $(if $(wildcard $(FINAL_LAYOUT)),$(FINAL_LAYOUT),$(PLACED_LAYOUT))
POWER_NETLIST = $(if $(wildcard $(FINAL_LAYOUT)),$(FINAL_NETLIST),$(PLACED_NETLIST))
WORKLOAD_RUN  = +test=workload +seed=1
IDLE_RUN      = +test=idle +seed=2

.PHONY: own-checks scan-shift clock-slew trunk-layers idle-power slvt-share
.PHONY: own-checks-bad scan-shift-bad clock-slew-bad trunk-layers-bad idle-power-bad idle-power-dump-bad slvt-share-bad

own-checks: scan-shift clock-slew trunk-layers idle-power slvt-share clock-figures

own-checks-bad: scan-shift-bad clock-slew-bad trunk-layers-bad idle-power-bad idle-power-dump-bad slvt-share-bad \
                clock-figures-bad

$(PLACED_NETLIST): $(PLACED_LAYOUT)
	mkdir -p $(LOG_DIR)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -exit checks/write_netlist.tcl \
	  > $(LOG_DIR)/3_place_netlist.log

SCAN_SHIFT = python3 checks/scan_shift.py --liberty $$CHECK_LIBS_typical --models $(CHECK_MODELS) \
             --simulator "$(CHECK_SIM) --top scan_shift_tb"

scan-shift:
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift $(FINAL_NETLIST)

# chain 3 has a flop whose scan enable is tied low, so it loads its data input while shifting
scan-shift-bad:
	mkdir -p $(CHECK_DIR)
	! $(SCAN_SHIFT) --work $(CHECK_DIR)/scan_shift_bad tests/cases/scan_bad.v > $(CHECK_DIR)/scan_shift_bad.log
	grep -q '^shift chain 3 compared [0-9]* errors [1-9]' $(CHECK_DIR)/scan_shift_bad.log
	grep -q '^FAIL scan_shift: 1 of 16 chains' $(CHECK_DIR)/scan_shift_bad.log

CLOCK_SLEW = CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) $(CHECK_ROUTER) checks/clock_slew.tcl

clock-slew:
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast typical; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_LAYOUT=$(FINAL_LAYOUT) \
	    $(CLOCK_SLEW) > $(CHECK_DIR)/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(over|clock_slew_ps|PASS|FAIL) ' $(CHECK_DIR)/clock_slew_$${mode}_$$corner.log || failed=1; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS clock_slew"; else echo "FAIL clock_slew"; exit 1; fi

# the clock enters with a 200 ps edge
clock-slew-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=tests/cases/clock_bad.sdc \
	  CHECK_LAYOUT=tests/cases/clock_bad.def $(CLOCK_SLEW) > $(CHECK_DIR)/clock_slew_bad.log 2>&1
	grep -q '^FAIL clock_slew func slow: 1 clock pins over' $(CHECK_DIR)/clock_slew_bad.log

TRUNK_LAYERS_CHECK = TRUNK_LAYERS="$(TRUNK_LAYERS)" TRUNK_SHARE_LIMIT_PCT=$(TRUNK_SHARE_LIMIT_PCT) \
                     $(CHECK_ROUTER) checks/trunk_layers.tcl

trunk-layers:
	mkdir -p $(CHECK_DIR)
	CHECK_LAYOUT=$(FINAL_LAYOUT) $(TRUNK_LAYERS_CHECK) > $(CHECK_DIR)/trunk_layers.log 2>&1; \
	status=$$?; grep -E '^(layout|trunk_[a-z_]*|PASS|FAIL) ' $(CHECK_DIR)/trunk_layers.log; exit $$status

# the trunk above the clock gate is routed on M2 and M3
trunk-layers-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_LAYOUT=tests/cases/clock_bad.def $(TRUNK_LAYERS_CHECK) > $(CHECK_DIR)/trunk_layers_bad.log 2>&1
	grep -q '^FAIL trunk_layers: 0.00% of trunk wire' $(CHECK_DIR)/trunk_layers_bad.log

IDLE_POWER = python3 checks/idle_power.py --layout $(POWER_LAYOUT) --netlist $(POWER_NETLIST) \
             --sdc constraints/func.sdc \
             --rtl $(SYNTH_RTL) --bench model/lr_model.sv tb/tb_limestone_rip.sv --include tb \
             --models $(CHECK_MODELS) --liberty $$CHECK_LIBS_typical \
             --corner typical $$CHECK_LIBS_typical --corner slow $$CHECK_LIBS_slow \
             --simulator "$(CHECK_SIM)" --router "$(CHECK_ROUTER)" --power-script checks/power.tcl \
             --limit-pct $(IDLE_RATIO_LIMIT_PCT) --workload "$(WORKLOAD_RUN)"

idle-power: $(POWER_NETLIST)
	$(IDLE_POWER) --idle "$(IDLE_RUN)" --work $(CHECK_DIR)/idle_power

# the workload run stands in for the idle run, so idle power equals full load
idle-power-bad: $(POWER_NETLIST)
	mkdir -p $(CHECK_DIR)
	! $(IDLE_POWER) --idle "$(WORKLOAD_RUN)" --work $(CHECK_DIR)/idle_power_bad > $(CHECK_DIR)/idle_power_bad.log
	grep -q '^FAIL idle_power: idle power over' $(CHECK_DIR)/idle_power_bad.log

# a dump that the simulator never turned off cannot be cut to its window
idle-power-dump-bad:
	mkdir -p $(CHECK_DIR)
	cp tests/cases/power_dump_bad.vcd $(CHECK_DIR)/power_dump_bad.vcd
	! python3 -c 'import sys; sys.path.insert(0, "checks"); import idle_power; \
	  idle_power.cut_dump("$(CHECK_DIR)/power_dump_bad.vcd", 2.0)' > $(CHECK_DIR)/power_dump_bad.log
	grep -q '^FAIL idle_power: .* has no \$$dumpoff' $(CHECK_DIR)/power_dump_bad.log

slvt-share:
	python3 checks/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) $(FINAL_NETLIST)

# two of the four cells are SLVT
slvt-share-bad:
	mkdir -p $(CHECK_DIR)
	! python3 checks/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) tests/cases/slvt_bad.v \
	  > $(CHECK_DIR)/slvt_share_bad.log
	grep -q '^FAIL slvt_share: 50.00% of cells are SLVT' $(CHECK_DIR)/slvt_share_bad.log

# the whole sign-off: the command's checks, then the project's own scripts
.PHONY: signoff
# the routed database ahead of the leakage recovery, which the frozen check compares the final layout with
RECOVERY_START = $(RESULTS_DIR)/6_1_fill.def

.PHONY: recovery-start
recovery-start: $(RECOVERY_START)

$(RECOVERY_START): $(RESULTS_DIR)/6_1_fill.odb
	DESIGN_DEF=$@ DESIGN_ODB=$< $(OPENROAD_EXE) -exit flow/write_def.tcl > $(LOG_DIR)/6_1_fill_def.log

# The whole sign-off of release 1.4, then the comparison of its LEF with release 1.0's, whose layout is
# built for it. One whole run of a layout of this size takes most of the machine's 48 GiB, so it runs
# alone at four threads. Release 1.0's own sign-off stays make signoff-release.
.PHONY: signoff-release
signoff:
	$(MAKE) --no-print-directory -j1 gds r12-gds
	status=0; \
	$(MAKE) --no-print-directory -k -j 1 r14-signoff || status=1; \
	$(MAKE) --no-print-directory r12-pin-compare || status=1; \
	exit $$status

signoff-release: gds $(RECOVERY_START)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 || status=1; \
	$(MAKE) -k ECO_WITH_HANDOFF= own-checks own-checks-bad xcheck xcheck-bad handoff-check handoff-check-bad \
	  assertions-bad formal formal-bad || status=1; \
	exit $$status

include checks/clock_figures.mk

# cells added to the netlist by cause and by the stage that adds them
GROWTH_STAGES = floorplan:2_floorplan placement:3_3_place_gp resize:3_4_place_resized \
                place_repair:3_5_place_dp cts:4_1_cts global_route:5_1_grt final:6_final
GROWTH_DIR    = $(CHECK_DIR)/cell_growth

.PHONY: cell-growth cell-growth-bad

cell-growth:
	mkdir -p $(GROWTH_DIR)
	for entry in $(GROWTH_STAGES); do \
	  GROWTH_DB=$(RESULTS_DIR)/$${entry#*:}.odb GROWTH_OUT=$(GROWTH_DIR)/$${entry%%:*}.cells \
	  $(CHECK_ROUTER) checks/cell_growth.tcl > $(GROWTH_DIR)/$${entry%%:*}.log 2>&1 || exit 1; \
	done
	python3 checks/cell_growth.py $(foreach entry,$(GROWTH_STAGES),$(firstword $(subst :, ,$(entry)))=$(GROWTH_DIR)/$(firstword $(subst :, ,$(entry))).cells) \
	  $(if $(CELL_GROWTH_MAX),--max-placed $(CELL_GROWTH_MAX)) > $(GROWTH_DIR)/cell_growth.txt; \
	  status=$$?; cat $(GROWTH_DIR)/cell_growth.txt; exit $$status

# three placed cells against a goal of two
.PHONY: cell-growth-goal-bad
cell-growth-goal-bad:
	mkdir -p $(GROWTH_DIR)
	! python3 checks/cell_growth.py floorplan=tests/cases/cell_growth_goal.cells final=tests/cases/cell_growth_goal.cells \
	  --max-placed 2 > $(GROWTH_DIR)/cell_growth_goal_bad.log 2>&1
	grep -q '^FAIL cell_growth: 3 placed cells, over the goal of 2' $(GROWTH_DIR)/cell_growth_goal_bad.log

# a dump with a line that names no area
cell-growth-bad:
	mkdir -p $(GROWTH_DIR)
	! python3 checks/cell_growth.py floorplan=tests/cases/cell_growth_bad.cells final=tests/cases/cell_growth_bad.cells \
	  > $(GROWTH_DIR)/cell_growth_bad.log 2>&1
	grep -q '^FAIL cell_growth: unparsed line' $(GROWTH_DIR)/cell_growth_bad.log
