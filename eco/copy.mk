# The design after release 1.0 is built from a patched copy of the sources (release 1.0's frozen RTL and
# bench with eco/rtl.patch and eco/bench.patch) in a folder of its own, so that release 1.0's results
# and its synthesized netlist stay as they are. ECO_DIR names the folder under build/.
ECO_DIR     ?= eco
ECO_HOME     = $(shell mkdir -p build && realpath build)/$(ECO_DIR)
ECO_SRC      = $(ECO_HOME)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPY_OUT = --exclude=./build --exclude=./.git --exclude=./.ci
ECO_WITH_HANDOFF ?= 1

.PHONY: eco-src

# The copy is made afresh and written over the old one file by file where the content differs, so that
# the dates of unchanged files stay. Paths in the copy's design description are made relative to the
# project's root, from which sign-off runs, and the bench runs of the patched bench are added to it.
eco-src:
	rm -rf $(ECO_HOME)/src.new
	mkdir -p $(ECO_HOME)/src.new $(ECO_SRC)
	tar -c $(ECO_COPY_OUT) -f - . | tar -x -C $(ECO_HOME)/src.new
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_HOME)/src.new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO_HOME)/src.new/design.json build/$(ECO_DIR)/src --runs eco/bench_runs.txt
	rsync -a --checksum --delete --exclude=/build $(ECO_HOME)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_HOME)/src.new
