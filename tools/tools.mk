GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr

export OPENROAD_EXE = $(LAYPNR)
export TRUNK_LAYER_HOOK = $(CURDIR)/tools/trunk_layers.tcl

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
# a setting other than release 1.0's is written into the synthesis inputs, so that a change redoes it
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_L
SYNTH_SETTINGS = $(if $(filter-out medium,$(SYNTH_EFFORT)),effort $(SYNTH_EFFORT)) \
                 $(if $(filter-out ICGx2_ASAP7_75t_L,$(SYNTH_CLOCK_GATE)),clock gate $(SYNTH_CLOCK_GATE))
# Release 1.2 synthesizes at high effort: release 1.0's netlist missed the clock by 40 ps by the
# synthesis estimate, and layout added 62% to its cells, most of them buffers for setup.
# SYNTH_CLOCK_GATE names the inferred clock gate; the SLVT x2 gate (about 10 ps less enable setup at SS)
# was tried in release 1.2's attempt 4 and left the worst enable after the tree 177 ps short, against
# 183 ps, so release 1.2 keeps release 1.0's gate.
R12_SYNTH_SETTINGS = SYNTH_EFFORT=high
SYNTH_HINTS   = $(RESULTS_DIR)/1_2_hints

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(dir $@) $(REPORTS_DIR) $(LOG_DIR)
	DESIGN_NAME=$(DESIGN) NUM_BANKS=$(NUM_BANKS) SYNTH_RTL="$(abspath $(SYNTH_RTL))" \
	SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_NETLIST=$@ \
	SYNTH_HINTS=$(SYNTH_HINTS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	$(GATESYN) --run-record $(LOG_DIR)/1_synth_netlist.run.json tools/synth.tcl 2> $(LOG_DIR)/1_synth_netlist.log
	cp $(SYNTH_SDC) $(RESULTS_DIR)/1_2_yosys.sdc

# four-state simulation
FOUR_STATE_SIM = poppy sim --cache $(WORK_HOME)/four_state_cache

# own sign-off scripts: simulator runs without timing checks, and batch sessions of the router
CHECK_SIM    = $(FOUR_STATE_SIM) -nospecify --threads $(THREADS) --build-threads $(THREADS)
CHECK_ROUTER = $(LAYPNR) -threads $(THREADS) -exit

# equivalence of the final netlist with the RTL
EQUIV           = eqcheck
EQUIV_DIR       = $(WORK_HOME)/equiv
EQUIV_NETLIST   = $(RESULTS_DIR)/6_final_equiv.v
EQUIV_BUDGET_S ?= 3600
EQUIV_LIBS      = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))) $(MACRO_LIBS)
EQUIV_REF_LIBS  = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS)
comma := ,

$(EQUIV_NETLIST): $(RESULTS_DIR)/6_final.odb flow/write_netlist.tcl
	DESIGN_ODB=$< DESIGN_NETLIST=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $(LOG_DIR)/6_final_netlist.log

# The checker refuses inputs in its working folder and paths through links, so the reference, the
# netlist without its scan outputs and a copy of the synthesis hints go into a folder below it. The RTL
# leaves some case defaults open (x), which the job takes as free to choose.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) -G NUM_BANKS=$(NUM_BANKS) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(abspath $(SYNTH_RTL)) 2> $(LOG_DIR)/equiv_ref.log
	tclsh tools/remove_port.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_HINTS) $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(subst $() ,'$(comma) ',$(strip $(EQUIV_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, fab_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(LOG_DIR)/equiv.log 2>&1; \
	  status=$$?; tail -5 $(LOG_DIR)/equiv.log; exit $$status
