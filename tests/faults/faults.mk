# read after the Makefile: make -f Makefile -f tests/faults/faults.mk fault-scan-order

.PHONY: fault-netlist-only fault-scan-order fault-trunk-off-layers

# The crossing check needs only the netlist, so the patched RTL is synthesized and linked without a
# floorplan, and the DEF of the final layout is replaced by it. The old netlist is removed first, so
# that the patched RTL is synthesized whatever the dates of the copied files.
fault-netlist-only:
	rm -f $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory synth
	FAULT_NETLIST=$(SYNTH_NETLIST) FAULT_DEF=$(FINAL_DEF) $(CHECK_ROUTER) tests/faults/link_netlist.tcl \
	  > $(LOG_DIR)/fault_netlist.log 2>&1

fault-scan-order:
	python3 tests/faults/swap_scan_inputs.py $(FINAL_NETLIST) 2:8 2:20

fault-trunk-off-layers:
	FAULT_LAYOUT=$(FINAL_LAYOUT) FAULT_SHARE_PCT=10 $(CHECK_ROUTER) tests/faults/trunk_off_layers.tcl

# the same faults on release 1.2's patched copy and layout
.PHONY: fault-r12-netlist-only fault-r12-scan-order fault-r12-trunk-off-layers

fault-r12-netlist-only: r12-src
	$(R12_MAKE) -f Makefile -f tests/faults/faults.mk fault-netlist-only

fault-r12-scan-order:
	python3 tests/faults/swap_scan_inputs.py $(R12_RESULTS)/6_final.v 2:8 2:20

fault-r12-trunk-off-layers:
	FAULT_LAYOUT=$(R12_RESULTS)/6_final.odb FAULT_SHARE_PCT=10 $(CHECK_ROUTER) tests/faults/trunk_off_layers.tcl
