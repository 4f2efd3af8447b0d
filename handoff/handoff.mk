# hand-off views of the final layout

HANDOFF_DIR    = $(WORK_HOME)/handoff
HANDOFF_WORK   = $(HANDOFF_DIR)/work
HANDOFF_LAYOUT = $(RESULTS_DIR)/6_final.odb
HANDOFF_GDS    = $(RESULTS_DIR)/6_final.gds
HANDOFF_MODES  = func shift

# every mode at the slow and fast corners, and func at the typical one
HANDOFF_SESSIONS = func_slow func_typical func_fast shift_slow shift_fast
HANDOFF_CORNERS  = slow typical fast

# A model may differ from the block's own timing by this much at any port. Its output arcs take the
# cell derate over their wire share too, which puts the slow models up to 4 ps late there.
HANDOFF_TOLERANCE_PS = 5
HANDOFF_OBSTRUCTION_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS      = M8 M9

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
                $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/$(DESIGN)_$(session).lib)

.PHONY: handoff handoff-check handoff-check-bad

# session outputs that the check reads too
.SECONDARY: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session).lib $(HANDOFF_WORK)/$(session).timing) \
            $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/parent_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract, netlist and the layout's own pin table
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_WORK)/pins.txt &: $(HANDOFF_LAYOUT) handoff/abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_LEF=$(HANDOFF_WORK)/abstract.lef VIEW_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	VIEW_PINS=$(HANDOFF_WORK)/pins.txt $(CHECK_ROUTER) handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^time ' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/abstract.lef handoff/finish_views.py
	python3 handoff/finish_views.py lef $< $@ --obstruction-layers $(HANDOFF_OBSTRUCTION_LAYERS)

# constraints of each mode as a parent reads them
$(HANDOFF_WORK)/parent_%.sdc: $(HANDOFF_LAYOUT) constraints/%.sdc handoff/constraints.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW_MODE=$* VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_LIBS="$(CHECK_LIBS_slow)" VIEW_SDC=constraints/$*.sdc \
	VIEW_WRITTEN=$@ $(CHECK_ROUTER) handoff/constraints.tcl > $(HANDOFF_WORK)/parent_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/parent_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/parent_%.sdc handoff/finish_views.py \
    $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session).timing)
	python3 handoff/finish_views.py sdc $< $@ --mode $* \
	  --arrivals $(foreach session,$(filter $*_%,$(HANDOFF_SESSIONS)),$(HANDOFF_WORK)/$(session).timing)

# One session for each mode and corner: parasitics, the block's timing at its ports and the timing model.
# The func session of a corner writes that corner's SPEF.
VIEW_SESSION = VIEW_DESIGN=$(DESIGN) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LAYOUT=$(HANDOFF_LAYOUT) \
  VIEW_LIBS="$(CHECK_LIBS_$(2))" VIEW_RC_RULES=$(CHECK_RC_RULES) VIEW_SDC=constraints/$(1).sdc \
  VIEW_WORK=$(HANDOFF_WORK) VIEW_SPEF=$(3) VIEW_TIMING=$(HANDOFF_WORK)/$(1)_$(2).timing \
  VIEW_MODEL=$(HANDOFF_WORK)/$(1)_$(2).lib \
  $(CHECK_ROUTER) handoff/views.tcl > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }; \
  grep '^time ' $(HANDOFF_WORK)/$(1)_$(2).log

$(HANDOFF_WORK)/func_%.lib $(HANDOFF_WORK)/func_%.timing $(HANDOFF_DIR)/$(DESIGN)_%.spef: \
    $(HANDOFF_LAYOUT) constraints/func.sdc handoff/views.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call VIEW_SESSION,func,$*,$(HANDOFF_DIR)/$(DESIGN)_$*.spef)

$(HANDOFF_WORK)/shift_%.lib $(HANDOFF_WORK)/shift_%.timing: $(HANDOFF_LAYOUT) constraints/shift.sdc handoff/views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call VIEW_SESSION,shift,$*,$(HANDOFF_WORK)/shift_$*.spef)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/%.lib $(HANDOFF_WORK)/%.timing handoff/finish_views.py
	python3 handoff/finish_views.py model $< $@ --timing $(HANDOFF_WORK)/$*.timing --macros $(MACROS)

HANDOFF_CHECK = python3 handoff/check_views.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
                --obstruction-layers $(HANDOFF_OBSTRUCTION_LAYERS) --supply-layers $(HANDOFF_SUPPLY_LAYERS)

# a few ports whose figures are printed
HANDOFF_SHOW = sample0_valid sample0_ready cold_ready cold_valid ahb_hwrite ahb_hrdata[0]

handoff-check: handoff
	$(HANDOFF_CHECK) --pins $(HANDOFF_WORK)/pins.txt --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
	  $(foreach session,$(HANDOFF_SESSIONS),--model $(HANDOFF_DIR)/$(DESIGN)_$(session).lib $(HANDOFF_WORK)/$(session).timing) \
	  --show $(HANDOFF_SHOW)

# a small block whose LEF renames a port and whose model is 20 ps off at one setup arc
handoff-check-bad:
	mkdir -p $(HANDOFF_WORK)
	! $(HANDOFF_CHECK) --pins tests/cases/handoff_bad_pins.txt --lef tests/cases/handoff_bad.lef \
	  --netlist tests/cases/handoff_bad.v --model tests/cases/handoff_bad.lib tests/cases/handoff_bad.timing \
	  > $(HANDOFF_WORK)/check_bad.log 2>&1
	grep -q '^FAIL ports lef: missing lane_valid' $(HANDOFF_WORK)/check_bad.log
	grep -q '^FAIL timing func slow lane_data\[1\] rise setup' $(HANDOFF_WORK)/check_bad.log
	! $(HANDOFF_CHECK) --pins tests/cases/handoff_bad_pins.txt --lef tests/cases/handoff_bad.lef \
	  --netlist tests/cases/handoff_bad.v --model tests/cases/handoff_bad.lib tests/cases/handoff_bad_clocks.timing \
	  > $(HANDOFF_WORK)/check_bad_clocks.log 2>&1
	grep -q 'lane_valid: launched by fabric, captured by clk' $(HANDOFF_WORK)/check_bad_clocks.log
