# broken copies of the RTL, each of which must end its bench run on its own assertion

ASSERT_WORK  = $(WORK_HOME)/assertions
ASSERT_BENCH = model/lr_model.sv tb/tb_limestone_rip.sv +incdir+tb --top tb_limestone_rip

# every update waits a cycle in the histogram bank queue
ASSERT_RUN_queue_bypass  = +test=latency +seed=3
ASSERT_SAYS_queue_bypass = lone sample accepted at core cycle [0-9]* has no counter written by edge 11

# a forwarded operation adds to stale read data
ASSERT_RUN_stale_forward  = +test=forwarding +seed=4
ASSERT_SAYS_stale_forward = histogram counter [0-9]* written as [0-9x]*, expected

# a queued update keeps one of its counts
ASSERT_RUN_queued_count  = +test=workload +seed=1
ASSERT_SAYS_queued_count = histogram bank took [0-9]* counts and wrote

# a merged update carries a count of one
ASSERT_RUN_merge_count  = +test=workload +seed=1
ASSERT_SAYS_merge_count = crossbar took [0-9]* results and sent

ASSERT_CASES = queue_bypass stale_forward queued_count merge_count

.PHONY: assertions-bad $(addprefix assertions-bad-,$(ASSERT_CASES))

assertions-bad: $(addprefix assertions-bad-,$(ASSERT_CASES))

$(addprefix assertions-bad-,$(ASSERT_CASES)): assertions-bad-%:
	rm -rf $(ASSERT_WORK)/$*
	mkdir -p $(ASSERT_WORK)/$*
	cp -r rtl $(ASSERT_WORK)/$*/rtl
	patch -s --fuzz=0 -d $(ASSERT_WORK)/$* -p1 < tests/cases/assert_$*.patch
	! $(CHECK_SIM) -f tb/sim.f $(ASSERT_WORK)/$*/rtl/*.v $(ASSERT_BENCH) $(ASSERT_RUN_$*) \
	  > $(ASSERT_WORK)/$*/bench.log 2>&1
	grep -m 1 '$(ASSERT_SAYS_$*)' $(ASSERT_WORK)/$*/bench.log
