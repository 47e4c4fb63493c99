BENCH_TESTS  ?= workload pool ackrace rates acks dedup slots regs resets random
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 1.111
BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4

BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_MODELS := $(wildcard tests/models/*.sv)
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

# VERILATOR
$(BENCH_DIR)/verilator/violane_rfr_tb: $(BENCH_SOURCES)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module violane_rfr_tb -Mdir $(BENCH_DIR)/verilator -o violane_rfr_tb $(BENCH_SOURCES)

bench-verilator: $(addprefix bench-verilator-,$(BENCH_TESTS))

bench-verilator-%: $(BENCH_DIR)/verilator/violane_rfr_tb
	$< +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator-$*.log 2>&1; \
	  grep '^FIGURE' $(BENCH_DIR)/verilator-$*.log; \
	  grep -v '^- ' $(BENCH_DIR)/verilator-$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep 'BENCH FAIL' $(BENCH_DIR)/verilator-$*.log | head -n 20; exit 1; }

# POPPY, FOUR-STATE
$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-poppy: $(addprefix bench-poppy-,$(BENCH_TESTS))

bench-poppy-%: $(BENCH_DIR)/poppy.f
	poppy sim -f $< --top violane_rfr_tb --seed $(BENCH_SEED) --timescale 1ns/1ps --threads $(BENCH_JOBS) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy-$*.log 2>&1; \
	  grep '^FIGURE' $(BENCH_DIR)/poppy-$*.log; \
	  tail -n 1 $(BENCH_DIR)/poppy-$*.log | grep -qx 'BENCH PASS' \
	  || { grep 'BENCH FAIL\|rror' $(BENCH_DIR)/poppy-$*.log | head -n 20; exit 1; }
