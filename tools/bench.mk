BENCH_TESTS  ?= workload pool ackrace rates acks dedup slots regs resets random stab
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 1.0
BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_DESIGN ?= design.json

BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_TB     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_MODELS := $(wildcard tests/models/*.sv)
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# The probe reaches inside the design, so only these runs compile it. Sign-off
# builds the bench from design.json alone, without it.
BENCH_PROBE  ?= tb/rfr_probe.sv

.PHONY: bench bench-verilator bench-poppy bench-bad bench-mutants

bench: bench-verilator bench-poppy

# VERILATOR
$(BENCH_DIR)/verilator/violane_rfr_tb: $(BENCH_SOURCES) $(BENCH_PROBE)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module violane_rfr_tb -Mdir $(BENCH_DIR)/verilator -o violane_rfr_tb $(BENCH_SOURCES) $(BENCH_PROBE)

bench-verilator: $(addprefix bench-verilator-,$(BENCH_TESTS))

bench-verilator-%: $(BENCH_DIR)/verilator/violane_rfr_tb
	$< +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator-$*.log 2>&1; \
	  grep '^FIGURE' $(BENCH_DIR)/verilator-$*.log; \
	  grep -v '^- ' $(BENCH_DIR)/verilator-$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep 'BENCH FAIL' $(BENCH_DIR)/verilator-$*.log | head -n 20; exit 1; }

# POPPY, FOUR-STATE
$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES) $(BENCH_PROBE)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) $(BENCH_PROBE) > $@

bench-poppy: $(addprefix bench-poppy-,$(BENCH_TESTS))

bench-poppy-%: $(BENCH_DIR)/poppy.f
	poppy sim -f $< --top violane_rfr_tb --seed $(BENCH_SEED) --timescale 1ns/1ps --threads $(BENCH_JOBS) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy-$*.log 2>&1; \
	  grep '^FIGURE' $(BENCH_DIR)/poppy-$*.log; \
	  tail -n 1 $(BENCH_DIR)/poppy-$*.log | grep -qx 'BENCH PASS' \
	  || { grep 'BENCH FAIL\|rror' $(BENCH_DIR)/poppy-$*.log | head -n 20; exit 1; }

# PLANTED BAD INPUTS
# Each case file names its run on a 'Run:' line, with the plusargs in
# parentheses, and the message of the check on a 'Fails with:' line. The
# target passes only when that run fails with that message.
BENCH_BAD ?= loss_port_starved apb_abandoned_transfer stab_cmd_bound_short

bench-bad: $(addprefix bench-bad-,$(BENCH_BAD))

bench-bad-%: $(BENCH_DIR)/verilator/violane_rfr_tb tests/cases/%.txt
	args=$$(sed -n 's/^Run: [a-z]* (\(.*\))$$/\1/p' tests/cases/$*.txt); \
	  message=$$(sed -n 's/^Fails with: //p' tests/cases/$*.txt); \
	  test -n "$$args" && test -n "$$message" || { echo "tests/cases/$*.txt has no Run or Fails with line"; exit 1; }; \
	  $< $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/bad-$*.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/bad-$*.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "$*: the run passed"; exit 1; fi; \
	  grep -F "$$message" $(BENCH_DIR)/bad-$*.log || { echo "$*: the run failed without the expected message"; exit 1; }

# MUTANT COPIES
# Each patch plants one mutant in a copy of the RTL under the build folder,
# and the run on its 'Run:' line must fail with the message on its 'Fails
# with:' line. The copy is built like the sign-off bench, without the probe.
BENCH_MUTANTS := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))

bench-mutants: $(addprefix bench-mutant-,$(BENCH_MUTANTS))

bench-mutant-%: tests/cases/mutants/%.patch $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)/mutant-$*
	mkdir -p $(BENCH_DIR)/mutant-$*
	cp -r rtl $(BENCH_DIR)/mutant-$*/
	patch -s -p1 -d $(BENCH_DIR)/mutant-$* < $<
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module violane_rfr_tb -Mdir $(BENCH_DIR)/mutant-$*/obj -o bench \
	  $(BENCH_MODELS) $(addprefix $(BENCH_DIR)/mutant-$*/,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_DIR)/mutant-$*/build.log 2>&1
	args=$$(sed -n 's/^Run: [a-z]* (\(.*\))$$/\1/p' $<); \
	  message=$$(sed -n 's/^Fails with: //p' $<); \
	  test -n "$$args" && test -n "$$message" || { echo "$< has no Run or Fails with line"; exit 1; }; \
	  $(BENCH_DIR)/mutant-$*/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/mutant-$*/run.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/mutant-$*/run.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "$*: the run passed"; exit 1; fi; \
	  grep -F "$$message" $(BENCH_DIR)/mutant-$*/run.log || { echo "$*: the run failed without the expected message"; exit 1; }

# MUTANTS CAUGHT BY THE PROBE
# A mutant that the sign-off bench lets through, caught by a check of the probe. Each patch of
# tests/cases/probe is applied to a copy of the RTL, built with the probe, and its run must fail
# with the message of its 'Fails with:' line.
PROBE_MUTANTS := $(basename $(notdir $(wildcard tests/cases/probe/*.patch)))

.PHONY: bench-probe-mutants
bench-probe-mutants: $(addprefix bench-probe-mutant-,$(PROBE_MUTANTS))

bench-probe-mutant-%: tests/cases/probe/%.patch $(BENCH_SOURCES) $(BENCH_PROBE)
	rm -rf $(BENCH_DIR)/probe-$*
	mkdir -p $(BENCH_DIR)/probe-$*
	cp -r rtl $(BENCH_DIR)/probe-$*/
	patch -s -p1 -d $(BENCH_DIR)/probe-$* < $<
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module violane_rfr_tb -Mdir $(BENCH_DIR)/probe-$*/obj -o bench \
	  $(BENCH_MODELS) $(addprefix $(BENCH_DIR)/probe-$*/,$(BENCH_RTL)) $(BENCH_TB) $(BENCH_PROBE) \
	  > $(BENCH_DIR)/probe-$*/build.log 2>&1
	args=$$(sed -n 's/^Run: [a-z]* (\(.*\))$$/\1/p' $<); \
	  message=$$(sed -n 's/^Fails with: //p' $<); \
	  test -n "$$args" && test -n "$$message" || { echo "$< has no Run or Fails with line"; exit 1; }; \
	  $(BENCH_DIR)/probe-$*/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/probe-$*/run.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/probe-$*/run.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "$*: the run passed"; exit 1; fi; \
	  grep -F -m 3 "$$message" $(BENCH_DIR)/probe-$*/run.log || { echo "$*: the run failed without the expected message"; exit 1; }

# WALKER COUNTS
# The sustained workload at each supported NUM_WALKERS. The bench is written for seven walkers, so a
# copy of it sets its walker count and passes that count to the block.
BENCH_WALKERS := 5 6 7 8

.PHONY: bench-walkers
bench-walkers: $(addprefix bench-walkers-,$(BENCH_WALKERS))

bench-walkers-%: $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)/walkers-$*
	mkdir -p $(BENCH_DIR)/walkers-$*
	sed -e 's/^\(  localparam int *WALKERS *= \)7;$$/\1$*;/' \
	  -e 's/^  violane_rfr dut ($$/  violane_rfr #(.NUM_WALKERS(WALKERS)) dut (/' \
	  tb/violane_rfr_tb.sv > $(BENCH_DIR)/walkers-$*/violane_rfr_tb.sv
	grep -Eq '^  localparam int +WALKERS += $*;$$' $(BENCH_DIR)/walkers-$*/violane_rfr_tb.sv
	grep -Fqx '  violane_rfr #(.NUM_WALKERS(WALKERS)) dut (' $(BENCH_DIR)/walkers-$*/violane_rfr_tb.sv
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module violane_rfr_tb -Mdir $(BENCH_DIR)/walkers-$*/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(filter-out tb/violane_rfr_tb.sv,$(BENCH_TB)) \
	  $(BENCH_DIR)/walkers-$*/violane_rfr_tb.sv > $(BENCH_DIR)/walkers-$*/build.log 2>&1
	$(BENCH_DIR)/walkers-$*/obj/bench +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/walkers-$*/run.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/walkers-$*/run.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep 'BENCH FAIL' $(BENCH_DIR)/walkers-$*/run.log | head -n 20; exit 1; }
	printf '%s walkers: ' $*; grep '^FIGURE walks_per_kcycle ' $(BENCH_DIR)/walkers-$*/run.log
