GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

export OPENROAD_EXE = $(LAYPNR)

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT      = LVT SLVT
SYNTH_LIBS    = $(foreach vt,$(SYNTH_VT),\
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(MACRO_LIBS)
SYNTH_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(MACRO_LEFS)
SYNTH_EFFORT ?= medium
SYNTH_HINTS   = $(RESULTS_DIR)/1_2_hints

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(dir $@) $(REPORTS_DIR) $(LOG_DIR)
	DESIGN_NAME=$(DESIGN) NUM_BANKS=$(NUM_BANKS) SYNTH_RTL="$(abspath $(SYNTH_RTL))" \
	SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_NETLIST=$@ \
	SYNTH_HINTS=$(SYNTH_HINTS) \
	$(GATESYN) --run-record $(LOG_DIR)/1_synth_netlist.run.json tools/synth.tcl 2> $(LOG_DIR)/1_synth_netlist.log
	cp $(SYNTH_SDC) $(RESULTS_DIR)/1_2_yosys.sdc

# four-state simulation
FOUR_STATE_SIM = poppy sim --cache $(WORK_HOME)/four_state_cache

# own sign-off scripts: simulator runs without timing checks, and batch sessions of the router
CHECK_SIM    = $(FOUR_STATE_SIM) -nospecify --threads $(THREADS) --build-threads $(THREADS)
CHECK_ROUTER = $(LAYPNR) -threads $(THREADS) -exit
