# insertion delay, skew and structure of the clock trees on the final layout

# fab_clk has no clock gate and reaches no SRAM, so only core_clk must have gated, free and SRAM sinks.
# The gates that the RTL places are the cells of its gate wrapper, and synthesis adds the others.
CLOCK_FIGURES_ENV = CLOCK_FIGURES_CLOCKS="core_clk fab_clk" CLOCK_FIGURES_GATED=core_clk \
                    CLOCK_FIGURES_SRAM=core_clk CLOCK_FIGURES_BRANCH_GATES="*.u_icg"
CLOCK_FIGURES      = $(CLOCK_FIGURES_ENV) $(CHECK_ROUTER) checks/clock_figures.tcl
CLOCK_FIGURES_LOGS = $(foreach mode,func shift,$(foreach corner,slow typical fast,\
                       $(CHECK_DIR)/clock_figures_$(mode)_$(corner).log))

.PHONY: clock-figures clock-figures-bad

clock-figures:
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    log=$(CHECK_DIR)/clock_figures_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_LAYOUT=$(FINAL_LAYOUT) \
	    $(CLOCK_FIGURES) > $$log 2>&1 || failed=1; \
	    grep -E '^(clock|PASS|FAIL) ' $$log; \
	    grep -q "^PASS clock_figures $$mode $$corner$$" $$log || failed=1; \
	  done; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL clock_figures"; exit 1; fi
	$(CLOCK_FIGURES_ENV) CLOCK_FIGURES_TABLE=$(CHECK_DIR)/clock_figures.rst \
	  tclsh checks/clock_figures.tcl $(CLOCK_FIGURES_LOGS)

# the clock ports drive a clock gate and a register with no buffer between, and no SRAM
clock-figures-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=tests/cases/clock_bad.sdc \
	  CHECK_LAYOUT=tests/cases/clock_bad.def $(CLOCK_FIGURES) > $(CHECK_DIR)/clock_figures_bad.log 2>&1
	grep -q '^FAIL clock_figures func slow: core_clk has no clock tree' $(CHECK_DIR)/clock_figures_bad.log
	grep -q '^FAIL clock_figures func slow: core_clk has no free-running register sinks' \
	  $(CHECK_DIR)/clock_figures_bad.log
