# checks that CI and sign-off run on top of the flow

SIGNOFF_CONFIG = signoff/limestone_rip.toml
DOCS           = $(wildcard doc/*.rst runs/*.rst README.rst)

.PHONY: ci docs function early

ci: docs function place early check check-bad

docs:
	for file in $(DOCS); do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8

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
