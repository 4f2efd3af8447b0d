# Release 1.1: the functional ECO on release 1.0's routed database. The Makefile no longer includes these
# rules, since the layout of release 1.3 is a full one. They ran at the commit that the README names, with
# eco/copy.mk and that commit's patches.
# a second copy may be built beside it (ECO_DIR=eco_bench), and sign-off reads it with -D eco_dir=...
ECO_WORK     = $(ECO_HOME)/flow
ECO_RESULTS  = $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_LOGS     = $(ECO_WORK)/logs/asap7/$(DESIGN)/base
ECO_REPORTS  = $(ECO_WORK)/reports/asap7/$(DESIGN)/base
ECO_CONFIG   = signoff/limestone_rip_1_1.toml
# the copy's own make, with the ECO's work folder
ECO_MAKE     = $(MAKE) --no-print-directory -C $(ECO_SRC) WORK_HOME=$(ECO_WORK) THREADS=$(THREADS) ECO_COPY=1

.PHONY: eco-synth

# synthesis of the patched RTL, by the copy's own synthesis rule
eco-synth: eco-src
	$(ECO_MAKE) synth

# Each step of the ECO is redone when the content of its inputs changes. A step's inputs are listed in
# a checksum file that is rewritten only when it differs.
ECO_START_DB  = $(RESULTS_DIR)/6_final.odb
ECO_NETLIST   = $(ECO_RESULTS)/1_2_yosys.v
ECO_RECORD    = $(ECO_REPORTS)/eco
ECO_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

# registers whose next state the patch changes, from the RTL difference
ECO_CHANGED = u_ahb_slave.hrdata_q[[]0]* u_csr_core.rdata_q[[][0-9]]* u_csr_core.rdata_q[[]1[6-9]]* \
              u_csr_core.rdata_q[[]2[0-5]]* u_csr_core.decode_error* u_clock_control.cold_enable_q*

define eco_inputs
	mkdir -p $(dir $@)
	{ sha1sum $(1); echo '$(2)'; } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
endef

ECO_SESSION = ECO_RECORD=$(ECO_RECORD) ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl ECO_SDC=constraints/func.sdc \
              ECO_LIBS_slow="$(CHECK_LIBS_slow)" ECO_LIBS_fast="$(CHECK_LIBS_fast)" \
              ECO_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl ECO_START_SPEF=$(ECO_RESULTS)/eco_2_start.spef ECO_ROUTING=flow/global_route.tcl \
              MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 \
              FASTROUTE_TCL=$(CURDIR)/flow/routing.tcl ECO_DONT_USE="$(FLOW_DONT_USE)"

.PHONY: eco eco-plan eco-insert eco-repair eco-route eco-timing eco-src eco-synth

$(ECO_RESULTS)/eco_plan.inputs: FORCE
	$(call eco_inputs,$(SYNTH_NETLIST) $(ECO_NETLIST) eco/cones.py,$(ECO_CHANGED))

$(ECO_RESULTS)/eco_plan.tcl: $(ECO_RESULTS)/eco_plan.inputs
	mkdir -p $(ECO_RECORD)
	python3 eco/cones.py --start $(SYNTH_NETLIST) --new $(ECO_NETLIST) --lef $(ECO_LEFS) \
	  --changed $(ECO_CHANGED) --plan $@ --report $(ECO_RECORD)/plan.txt

$(ECO_RESULTS)/eco_1_insert.inputs: FORCE
	$(call eco_inputs,$(ECO_START_DB) $(ECO_RESULTS)/eco_plan.tcl eco/insert_cones.tcl)

$(ECO_RESULTS)/eco_1_insert.odb: $(ECO_RESULTS)/eco_1_insert.inputs
	mkdir -p $(ECO_RECORD) $(ECO_LOGS)
	$(ECO_SESSION) ECO_START_DB=$(ECO_START_DB) ECO_OUT_DB=$@ \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/insert_cones.tcl > $(ECO_LOGS)/eco_1_insert.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/eco_1_insert.log; exit 1; }
	tail -1 $(ECO_LOGS)/eco_1_insert.log

ECO_MARGINS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_TAP_BUFFER=BUFx2_ASAP7_75t_L ECO_TAP_DISTANCE_NM=5000

$(ECO_RESULTS)/eco_2_repair.inputs: FORCE
	$(call eco_inputs,$(ECO_RESULTS)/eco_1_insert.odb $(RESULTS_DIR)/6_final.spef eco/spef_without.py eco/repair.tcl eco/restore_pins.tcl flow/routing.tcl constraints/func.sdc,$(ECO_MARGINS))

$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_2_repair.inputs
	python3 eco/spef_without.py $(RESULTS_DIR)/6_final.spef $(ECO_RECORD)/touched_nets.txt \
	  $(ECO_RESULTS)/eco_2_start.spef
	$(ECO_SESSION) $(ECO_MARGINS) ECO_IN_DB=$(ECO_RESULTS)/eco_1_insert.odb ECO_OUT_DB=$@ \
	  ECO_OUT_GUIDES=$(ECO_RESULTS)/eco_2_repair.guide \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/repair.tcl > $(ECO_LOGS)/eco_2_repair.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/eco_2_repair.log; exit 1; }
	grep -E '^(eco repair|FAIL)' $(ECO_LOGS)/eco_2_repair.log || true

eco-plan: eco-synth
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_plan.tcl

eco-insert: eco-plan
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_1_insert.odb

eco-repair: eco-insert
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_2_repair.odb

# the platform's fill cells, as the flow's fill step takes them
ECO_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                   DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

$(ECO_RESULTS)/eco_3_route.inputs: FORCE
	$(call eco_inputs,$(ECO_RESULTS)/eco_2_repair.odb $(ECO_RESULTS)/eco_2_repair.guide eco/route.tcl flow/routing.tcl,$(ECO_FILL_CELLS))

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_3_route.inputs
	$(ECO_SESSION) ECO_IN_DB=$(ECO_RESULTS)/eco_2_repair.odb ECO_IN_GUIDES=$(ECO_RESULTS)/eco_2_repair.guide \
	  ECO_ROUTING_LAYERS=flow/routing.tcl FILL_CELLS="$(ECO_FILL_CELLS)" ECO_OUT_DB=$@ \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/route.tcl > $(ECO_LOGS)/eco_3_route.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/eco_3_route.log; exit 1; }
	grep -E 'DRT-0199|Number of violations' $(ECO_LOGS)/eco_3_route.log | tail -2

eco-route: eco-repair
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_3_route.odb

# Setup, hold and slew repaired once more on the routed layout's extracted wires, with the start held,
# and the changes routed.
$(ECO_RESULTS)/eco_4_timing.inputs: FORCE
	$(call eco_inputs,$(ECO_RESULTS)/eco_3_route.odb eco/post_route.tcl eco/restore_pins.tcl,$(ECO_MARGINS) $(ECO_FILL_CELLS))

$(ECO_RESULTS)/eco_4_timing.odb: $(ECO_RESULTS)/eco_4_timing.inputs
	$(ECO_SESSION) $(ECO_MARGINS) ECO_IN_DB=$(ECO_RESULTS)/eco_3_route.odb \
	  ECO_IN_GUIDES=$(ECO_RESULTS)/eco_2_repair.guide ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  FILL_CELLS="$(ECO_FILL_CELLS)" ECO_OUT_DB=$@ \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/post_route.tcl > $(ECO_LOGS)/eco_4_timing.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/eco_4_timing.log; exit 1; }
	grep -E '^(eco post route|FAIL)' $(ECO_LOGS)/eco_4_timing.log

eco-timing: eco-route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_4_timing.odb

# final views, and the merged GDS by the flow's own rule in the ECO's work folder
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) \
           PROJECT_DIR=$(ECO_SRC) NUM_BANKS=$(NUM_BANKS) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(ECO_RESULTS)/eco_5_finish.inputs: FORCE
	$(call eco_inputs,$(ECO_RESULTS)/eco_4_timing.odb eco/finish.tcl)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco_5_finish.inputs
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	ECO_IN_DB=$(ECO_RESULTS)/eco_4_timing.odb ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/finish.tcl > $(ECO_LOGS)/eco_5_finish.log 2>&1 || \
	  { tail -5 $(ECO_LOGS)/eco_5_finish.log; exit 1; }
	cp constraints/func.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/eco_5_gds.log 2>&1 || { tail -5 $(ECO_LOGS)/eco_5_gds.log; exit 1; }

# the ECO layout of release 1.1, from the release 1.0 database that `make gds` builds
eco: gds eco-timing
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# the frozen exceptions of the ECO's sign-off configuration, from the ECO record
.PHONY: eco-except
eco-except:
	python3 eco/frozen_except.py $(ECO_CONFIG) $(ECO_RECORD) $(ECO_RESULTS)/eco_plan.tcl

# the project's own sign-off scripts on the ECO layout, run by the copy's make on the patched sources
.PHONY: eco-checks
eco-checks:
	status=0; \
	$(ECO_MAKE) -k own-checks xcheck || status=1; \
	exit $$status

# function checks of the patched design, which CI runs as well
.PHONY: eco-function eco-signoff
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# sign-off of the ECO layout: the command's checks, then the project's own scripts on the copy
eco-signoff: eco
	status=0; \
	signoff run $(ECO_CONFIG) -j 4 || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-handoff-check || status=1; \
	exit $$status

# hand-off views of the ECO layout, built and checked by the copy's own rules
.PHONY: eco-handoff eco-handoff-check
eco-handoff: eco
	$(ECO_MAKE) handoff

eco-handoff-check: eco
	$(ECO_MAKE) handoff-check

# The project's hand-off targets take release 1.1 along, except inside the copy itself and where the
# caller builds the ECO's views on its own (ECO_WITH_HANDOFF empty), as the sign-off does.
ifeq ($(ECO_COPY)$(ECO_WITH_HANDOFF),1)
handoff: eco-handoff
handoff-check: eco-handoff-check
endif

# timing of the new and changed endpoints at the slow and fast corners, for the ECO record
.PHONY: eco-paths
eco-paths:
	$(foreach corner,slow fast,\
	ECO_LAYOUT=$(ECO_RESULTS)/6_final.odb ECO_LIBS="$(CHECK_LIBS_$(corner))" ECO_CORNER=$(corner) \
	  ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_SDC=constraints/func.sdc ECO_RECORD=$(ECO_RECORD) \
	  ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl $(OPENROAD_EXE) -threads $(THREADS) -exit eco/new_paths.tcl \
	  > $(ECO_RECORD)/new_paths_$(corner).txt 2>&1 || { tail -5 $(ECO_RECORD)/new_paths_$(corner).txt; exit 1; }; \
	grep '^worst slack' $(ECO_RECORD)/new_paths_$(corner).txt;)

# The ECO's cells: copied, taps and repair. The repair's list also names the SRAM macros (its held list
# leaves out macros, so they count as new there); they are left out here.
ECO_CELL_LISTS = $(ECO_RECORD)/added.txt $(ECO_RECORD)/repair_added.txt $(ECO_RECORD)/post_route_added.txt
.PHONY: eco-cells
eco-cells:
	cat $(ECO_CELL_LISTS) | awk -v macros="$(MACROS)" \
	  'BEGIN { split(macros, names, " "); for (i in names) macro[names[i]] = 1 } !($$2 in macro)' \
	  > $(ECO_RECORD)/eco_cells.txt
	wc -l < $(ECO_RECORD)/eco_cells.txt

# picture of the ECO's cells on the final layout
.PHONY: eco-picture
eco-picture: eco-cells
	cp $(ECO_RECORD)/eco_cells.txt $(ECO_RECORD)/picture_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_FILE=runs/eco_cells.png \
	  PICTURE_WIDTH=800 PICTURE_CELLS=$(ECO_RECORD)/picture_cells.txt \
	  FLOW_HOME=$(FLOW_HOME) openroad -threads 2 -no_init -exit flow/picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1

# What the ECO cost the start paths: the worst setup paths of the ECO layout at the slow corner, the
# same paths on release 1.0, and the change split into launch clock, clock-to-output and data path.
# Timed with the flow's extraction, so the slacks differ from sign-off's; the changes are what is read.
TRACE_SESSION = TRACE_LIBS="$(CHECK_LIBS_slow)" TRACE_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
                TRACE_SDC=constraints/func.sdc TRACE_PATHS=40
.PHONY: eco-trace
eco-trace:
	mkdir -p $(ECO_RECORD)/trace
	$(TRACE_SESSION) TRACE_LAYOUT=$(ECO_RESULTS)/6_final.odb TRACE_OUT=$(ECO_RECORD)/trace/eco \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/trace_paths.tcl > $(ECO_RECORD)/trace/eco.log 2>&1 || \
	  { tail -5 $(ECO_RECORD)/trace/eco.log; exit 1; }
	python3 eco/trace_paths.py through $(ECO_RECORD)/trace/eco.stages $(ECO_RECORD)/trace/through.txt
	$(TRACE_SESSION) TRACE_LAYOUT=$(RESULTS_DIR)/6_final.odb TRACE_OUT=$(ECO_RECORD)/trace/release \
	  TRACE_THROUGH=$(ECO_RECORD)/trace/through.txt \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/trace_paths.tcl > $(ECO_RECORD)/trace/release.log 2>&1 || \
	  { tail -5 $(ECO_RECORD)/trace/release.log; exit 1; }
	python3 eco/trace_paths.py compare $(ECO_RECORD)/trace/release.stages $(ECO_RECORD)/trace/eco.stages \
	  $(ECO_RECORD)/trace/compare.txt

# Idle and full-load power at the slow corner split into the ECO's cells and the rest, on both
# releases, from the activity dumps and parasitics of each release's idle-power check: the cells that
# the ECO added (on release 1.1) and those that it removed (on release 1.0).
PB_SESSION = PB_LIBS="$(CHECK_LIBS_slow)" PB_CORNER=slow PB_SDC=constraints/func.sdc PB_SCOPE=power_trace/bench/dut
.PHONY: eco-power-breakdown
eco-power-breakdown: eco-cells
	mkdir -p $(ECO_RECORD)/power
	$(PB_SESSION) PB_LAYOUT=$(RESULTS_DIR)/6_final.odb PB_SPEF=$(CHECK_DIR)/idle_power/power_slow.spef \
	  PB_VCDS="full $(CHECK_DIR)/idle_power/full/dump.vcd idle $(CHECK_DIR)/idle_power/idle/dump.vcd" \
	  PB_CELLS="$(ECO_RECORD)/removed.txt" \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/power_breakdown.tcl > $(ECO_RECORD)/power/release.log 2>&1 || \
	  { tail -5 $(ECO_RECORD)/power/release.log; exit 1; }
	$(PB_SESSION) PB_LAYOUT=$(ECO_RESULTS)/6_final.odb PB_SPEF=$(ECO_WORK)/checks/idle_power/power_slow.spef \
	  PB_VCDS="full $(ECO_WORK)/checks/idle_power/full/dump.vcd idle $(ECO_WORK)/checks/idle_power/idle/dump.vcd" \
	  PB_CELLS="$(ECO_RECORD)/eco_cells.txt" \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit eco/power_breakdown.tcl > $(ECO_RECORD)/power/eco.log 2>&1 || \
	  { tail -5 $(ECO_RECORD)/power/eco.log; exit 1; }
	grep -h '^listed\|^power' $(ECO_RECORD)/power/release.log $(ECO_RECORD)/power/eco.log
