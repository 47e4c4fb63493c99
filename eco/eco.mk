# RELEASE 1.1 SOURCES
# The 1.0 sources stay as they are. Release 1.1 is a copy of them under
# $(ECO1_SRC) with the patches of eco/ applied in name order, and a design
# description whose paths point into that copy.
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_TB      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') tb/rfr_probe.sv

STAMP_FILES_eco1_src := design.json $(RTL_FILES) $(ECO1_TB) $(ECO1_PATCHES) eco/eco.mk eco/design.py
$(ECO1_DESIGN): $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents design.json $(RTL_FILES) $(ECO1_TB) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

# PLANTED FAULTS
# Each planted fault of release 1.0 is planted in the patched copy too, by
# sign-off in its own copy of the project. A fault whose lines the patches
# moved has its own version in tests/cases/mutants/eco1/.
ECO1_FAULT_NAMES := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))
eco1_fault = $(firstword $(wildcard tests/cases/mutants/eco1/$(1).patch) tests/cases/mutants/$(1).patch)

.PHONY: eco1-plant eco1-faults
eco1-plant:
	test -n "$(FAULT)" && test -f $(call eco1_fault,$(FAULT))
	patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $(call eco1_fault,$(FAULT))

eco1-faults: $(ECO1_DESIGN)
	for name in $(ECO1_FAULT_NAMES); do \
	  file=tests/cases/mutants/eco1/$$name.patch; test -f $$file || file=tests/cases/mutants/$$name.patch; \
	  patch -d $(ECO1_SRC) -p1 -s --dry-run < $$file || { echo "$$name does not apply"; exit 1; }; \
	done

# BENCH OF RELEASE 1.1
# Our own builds of the patched bench, with the probe and assertions, in both
# simulators, and the planted bad inputs of both releases.
ECO1_BENCH := $(MAKE) BENCH_DESIGN=$(ECO1_DESIGN) BENCH_PROBE=$(ECO1_SRC)/tb/rfr_probe.sv BENCH_DIR=$(ECO1_DIR)/bench \
  BENCH_TESTS="workload pool ackrace rates acks dedup slots regs resets random stab" \
  BENCH_BAD="loss_port_starved apb_abandoned_transfer stab_cmd_bound_short"

.PHONY: eco1-bench eco1-bench-bad
eco1-bench: $(ECO1_DESIGN)
	$(ECO1_BENCH) bench

eco1-bench-bad: $(ECO1_DESIGN)
	$(ECO1_BENCH) bench-bad
