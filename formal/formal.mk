FORMAL_WORK ?= $(WORK_HOME)/formal
FORMAL_SBY   = sby -f

# unit and task of each proof
FORMAL_PROOFS = bank_parity:prove status_sticky:prove hist_bank:local hist_bank:count

# broken copy, unit and the property that must fail on it
FORMAL_BAD = \
  bank_sweep_kept:bank_parity:sweep_zero0 \
  bank_sweep_kept_high:bank_parity:sweep_zero1 \
  bank_sweep_unflagged:bank_parity:sweep_flag \
  bank_sweep_report:bank_parity:sweep_quiet0 \
  bank_sweep_report_high:bank_parity:sweep_quiet1 \
  bank_install_parity:bank_parity:sample_install \
  bank_sample_zero:bank_parity:sample_other \
  bank_bad_hit:bank_parity:sample_no_count \
  bank_miss_report:bank_parity:sample_no_report \
  bank_sample_unflagged:bank_parity:sample_flag \
  bank_no_write_back:bank_parity:write_back \
  status_overflow_unset:status_sticky:overflow_set \
  status_overflow_pulse:status_sticky:overflow_hold \
  status_overflow_uncleared:status_sticky:overflow_cleared \
  status_parity_unset:status_sticky:parity_set \
  status_parity_pulse:status_sticky:parity_hold \
  status_parity_uncleared:status_sticky:parity_cleared \
  status_bits_swapped:status_sticky:status_bits \
  hist_wrap:hist_bank:no_wrap \
  hist_overflow_lost:hist_bank:overflow_set \
  hist_join_lost:hist_bank:final_count \
  hist_forward_stale:hist_bank:no_wrap \
  hist_read_early:hist_bank:read_count \
  hist_clear_all_early:hist_bank:clear_done \
  hist_done_repeat:hist_bank:done_held

.PHONY: formal formal-bad

# SBY takes the paths in its files from the folder that it is started in. Only a PASS counts. A failure, a time-out or an undecided proof fails the target.
formal:
	@mkdir -p $(FORMAL_WORK)
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  unit=$${proof%%:*}; task=$${proof#*:}; run=$(FORMAL_WORK)/$$unit-$$task; \
	  start=$$(date +%s); \
	  (cd formal && $(FORMAL_SBY) -d $$run $$unit.sby $$task) > $$run.log 2>&1; code=$$?; \
	  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$run.log | tail -1); \
	  echo "formal $$unit $$task: $${result:-ERROR} in $$(( $$(date +%s) - start )) s ($$run.log)"; \
	  if [ $$code -ne 0 ] || [ "$$result" != PASS ]; then status=1; fi; \
	done; \
	exit $$status

# Each broken copy must fail the property that it breaks, with a trace.
formal-bad:
	@mkdir -p $(FORMAL_WORK)/bad
	@status=0; \
	for bad in $(FORMAL_BAD); do \
	  name=$${bad%%:*}; rest=$${bad#*:}; unit=$${rest%%:*}; property=$${rest#*:}; \
	  copy=$(FORMAL_WORK)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl formal $$copy/; \
	  if ! patch -s -p0 -d $$copy < formal/broken/$$name.patch; then \
	    echo "formal-bad $$name: patch does not apply"; status=1; continue; \
	  fi; \
	  (cd $$copy/formal && $(FORMAL_SBY) -d $$copy/run $$unit.sby bad) > $$copy/run.log 2>&1; \
	  if grep -q 'DONE (FAIL' $$copy/run.log && grep -q "failed assertion [a-z_]*\.$$property at" $$copy/run.log; then \
	    echo "formal-bad $$name: $$property fails as intended"; \
	  else \
	    echo "formal-bad $$name: $$property did not fail ($$copy/run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
