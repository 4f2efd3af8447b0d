DESIGN     = limestone_rip
NUM_BANKS ?= 18
# The layout repeats exactly only at a fixed thread count. Runs 23 and 24 were built with 8.
THREADS   ?= 8
export FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(shell mkdir -p build && realpath build)/flow

RESULTS_DIR = $(WORK_HOME)/results/asap7/$(DESIGN)/base
REPORTS_DIR = $(WORK_HOME)/reports/asap7/$(DESIGN)/base
LOG_DIR     = $(WORK_HOME)/logs/asap7/$(DESIGN)/base

SYNTH_RTL    ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC     = constraints/func.sdc
SYNTH_NETLIST = $(RESULTS_DIR)/1_2_yosys.v

MACROS     = fakeram_256x64 fakeram7_256x32 fakeram7_256x34
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# cells without a scan twin, latches and the platform's own exclusions
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
# Synthesis maps to LVT with some SLVT, and flops stay LVT. RVT is barred until leakage recovery,
# because repair otherwise picks RVT buffers for long wires.
SYNTH_DONT_USE = $(DONT_USE) DFFHQN*_ASAP7_75t_SL
FLOW_DONT_USE  = $(DONT_USE) *_ASAP7_75t_R

# The synthesis rule in the include names this file as its prerequisite, so it is set first.
SYNTH_INPUTS = $(RESULTS_DIR)/1_2_yosys.inputs

include tools/tools.mk

# Release 1.2 builds with its own flow settings and hooks (flow/release_1_2/), named here by its rules.
FLOW_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) \
       PROJECT_DIR=$(CURDIR) NUM_BANKS=$(NUM_BANKS) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       -o $(SYNTH_NETLIST) -o $(RESULTS_DIR)/1_2_yosys.sdc

PLACED_DEF = $(RESULTS_DIR)/3_place.def

.PHONY: synth fresh floorplan place cts route gds picture routed-picture glance-picture check check-bad \
        flow-check flow-check-bad clean

synth: $(SYNTH_NETLIST)

# Stages are redone when the content of their inputs changes, not their dates. Each stage keeps the
# checksums of its inputs beside its databases, and a stage whose checksums differ is cleared with every
# stage after it, so that make restarts the flow there. The netlist counts as the input of stage 1.
STAGE_1_FILES = $(SYNTH_NETLIST)
STAGE_2_FILES = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
                flow/routing.tcl $(SYNTH_SDC) $(filter-out flow/config.mk,$(FLOW_CONFIG))
STAGE_3_FILES = flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl
STAGE_4_FILES = flow/cts.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/timing_repair.tcl
STAGE_5_FILES = flow/global_route.tcl flow/fill.tcl tools/trunk_layers.tcl
STAGE_6_FILES = flow/final.tcl flow/leakage_recovery.tcl flow/hold_recovery.tcl flow/recovery_procs.tcl
# a flow configuration of its own adds its hooks to the stages that run them
$(foreach stage,2 3 4 5 6,$(eval STAGE_$(stage)_FILES += $(FLOW_STAGE_$(stage)_FILES)))
STAGE_1_CLEAR = 1_synth.* [2-6]_*
$(foreach stage,2 3 4 5 6,$(eval STAGE_$(stage)_CLEAR = [$(stage)-6]_*))

# synthesis inputs, rewritten only when their content changes
$(SYNTH_INPUTS): FORCE
	mkdir -p $(dir $@)
	sha1sum $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl > $@.new
	$(if $(SYNTH_SETTINGS),echo '$(SYNTH_SETTINGS)' >> $@.new)
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

.PHONY: FORCE
FORCE:

fresh: synth
	$(foreach stage,1 2 3 4 5 6,\
	sha1sum $(STAGE_$(stage)_FILES) > $(RESULTS_DIR)/stage_$(stage).inputs.new; \
	if ! cmp -s $(RESULTS_DIR)/stage_$(stage).inputs.new $(RESULTS_DIR)/stage_$(stage).inputs; then \
	  cd $(RESULTS_DIR) && rm -f $(STAGE_$(stage)_CLEAR) && cd $(CURDIR); \
	  mv $(RESULTS_DIR)/stage_$(stage).inputs.new $(RESULTS_DIR)/stage_$(stage).inputs; \
	fi; \
	rm -f $(RESULTS_DIR)/stage_$(stage).inputs.new;)

floorplan: fresh
	$(ORFS) floorplan

place: fresh
	$(ORFS) place
	$(MAKE) $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS_DIR)/3_place.odb
	DESIGN_DEF=$@ DESIGN_ODB=$< $(OPENROAD_EXE) -exit flow/write_def.tcl > $(LOG_DIR)/3_place_def.log

cts: fresh
	$(ORFS) cts

# through detailed routing and fill
route: fresh
	$(ORFS) route

# final database, DEF, netlist and the merged GDS
FINAL_DEF = $(RESULTS_DIR)/6_final.def

gds: fresh
	$(ORFS) finish

# layout pictures of the placed and the routed design
picture: $(PLACED_DEF) flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=runs/placed.png PICTURE_WIDTH=800 \
	openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log

routed-picture: gds
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=runs/routed.png PICTURE_WIDTH=800 \
	PICTURE_ROUTES=1 openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/routed_picture.log

# small picture for the README, macros by role and no wires
glance-picture: gds
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=runs/glance.png PICTURE_WIDTH=600 \
	openroad -threads 1 -no_init -exit flow/glance.tcl > $(LOG_DIR)/glance_picture.log

check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk NUM_BANKS=$(NUM_BANKS) $(CHECK_FLOORPLAN_SETTINGS) \
	$(OPENROAD_EXE) -exit flow/check_floorplan.tcl

# a square die with a lane pin on the east edge must fail the die, outline and pin checks
check-bad:
	mkdir -p $(LOG_DIR)
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CONFIG=flow/config.mk NUM_BANKS=32 \
	  $(OPENROAD_EXE) -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_bad.log
	grep -q '^FAIL outline' $(LOG_DIR)/check_bad.log
	grep -q '^FAIL die' $(LOG_DIR)/check_bad.log
	grep -q '^FAIL pins' $(LOG_DIR)/check_bad.log

# CI check of the final database (routed, with leakage recovery), with the pending list as sign-off reads it
ROUTED_ODB  = $(RESULTS_DIR)/6_final.odb
FLOW_CHECK  = FLOW_CHECK_SDC=$(SYNTH_SDC) FLOW_CHECK_WORK=$(REPORTS_DIR) FLOW_HOME=$(FLOW_HOME) \
              $(OPENROAD_EXE) -exit flow/check_flow.tcl

flow-check: gds
	FLOW_CHECK_DESIGN=$(ROUTED_ODB) FLOW_CHECK_PENDING=signoff/pending $(FLOW_CHECK) > $(LOG_DIR)/flow_check.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|PENDING)' $(LOG_DIR)/flow_check.log; exit 1; }
	grep -E '^(PASS|FAIL|PENDING)' $(LOG_DIR)/flow_check.log

# a small layout with an unplaced macro off the core, bare supply pins, no wires, an unconstrained
# output and a constraint on a missing register must fail those checks
flow-check-bad:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	! FLOW_CHECK_DESIGN=tests/cases/flow_bad.def FLOW_CHECK_SDC=tests/cases/flow_bad.sdc \
	  FLOW_CHECK_PENDING=/dev/null FLOW_CHECK_WORK=$(REPORTS_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -exit flow/check_flow.tcl > $(LOG_DIR)/flow_check_bad.log 2>&1
	for item in sdc_matches unconstrained macros supply unrouted; do \
	  grep -q "^FAIL flow_$$item" $(LOG_DIR)/flow_check_bad.log || exit 1; \
	done

clean:
	rm -rf $(WORK_HOME)

include checks.mk
include handoff/handoff.mk
include checks/assertions.mk
include formal/formal.mk
include eco/copy.mk
include flow/release_1_2/release.mk
