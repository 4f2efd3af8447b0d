DESIGN     = limestone_rip
NUM_BANKS ?= 18
THREADS   ?= 4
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

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) \
       PROJECT_DIR=$(CURDIR) NUM_BANKS=$(NUM_BANKS) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       -o $(SYNTH_NETLIST) -o $(RESULTS_DIR)/1_2_yosys.sdc

PLACED_DEF = $(RESULTS_DIR)/3_place.def

.PHONY: synth fresh floorplan place picture check check-bad clean

synth: $(SYNTH_NETLIST)

# The stock flow is told to take the netlist as given, so a newer netlist clears its stages here.
fresh: synth
	if [ -e $(RESULTS_DIR)/1_synth.odb ] && [ $(SYNTH_NETLIST) -nt $(RESULTS_DIR)/1_synth.odb ]; then \
	  rm -f $(RESULTS_DIR)/1_synth.* $(RESULTS_DIR)/[2-6]_*; \
	fi

floorplan: fresh
	$(ORFS) floorplan

place: fresh
	$(ORFS) place
	$(MAKE) $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS_DIR)/3_place.odb
	DESIGN_DEF=$@ DESIGN_ODB=$< $(OPENROAD_EXE) -exit flow/write_def.tcl > $(LOG_DIR)/3_place_def.log

# layout picture of the placed design
picture: $(PLACED_DEF) flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=runs/placed.png PICTURE_WIDTH=800 \
	openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log

check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk NUM_BANKS=$(NUM_BANKS) \
	$(OPENROAD_EXE) -exit flow/check_floorplan.tcl

# a square die with a lane pin on the east edge must fail the outline and pin checks
check-bad:
	mkdir -p $(LOG_DIR)
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CONFIG=flow/config.mk NUM_BANKS=32 \
	  $(OPENROAD_EXE) -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_bad.log
	grep -q '^FAIL outline' $(LOG_DIR)/check_bad.log
	grep -q '^FAIL pins' $(LOG_DIR)/check_bad.log

clean:
	rm -rf $(WORK_HOME)

include checks.mk
