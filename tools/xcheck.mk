XCHECK_DIR  ?= build/xcheck
XCHECK_SEED ?= 1

.PHONY: xcheck_sim
xcheck_sim: $(XCHECK_DIR)/files.f
	timeout 600 poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --timescale 1ps/1ps --seed $(XCHECK_SEED) --threads 4 \
		> $(XCHECK_DIR)/sim.log 2>&1
