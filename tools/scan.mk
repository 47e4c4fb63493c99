# SCAN SHIFT
SCAN_DIR        ?= $(BUILD)/measure/scan
SCAN_CHAINS     ?= $(BUILD_DIR)/scan_chains.txt
SCAN_NETLIST    ?= $(BUILD_DIR)/final.v
SCAN_BROKEN     ?= 3
SCAN_EXCERPT    ?= $(BUILD_DIR)/measure/scan_shift.txt
SCAN_SIM         = poppy sim -f $(1)/files.f --top scan_shift_tb --timescale 1ps/1ps -nospecify --seed 1 \
                   --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SCAN_PREPARE     = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
                   --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models tests/models --bench scripts/scan_shift.sv

.PHONY: scan-shift scan-shift-broken

scan-shift: $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/good $(dir $(SCAN_EXCERPT))
	@rm -f $(SCAN_EXCERPT)
	$(SCAN_PREPARE) --out $(SCAN_DIR)/good > $(SCAN_DIR)/good/prepare.log
	timeout 1200 $(call SCAN_SIM,$(SCAN_DIR)/good) > $(SCAN_DIR)/good/sim.log 2>&1; \
	  status=$$?; grep '^chain' $(SCAN_DIR)/good/sim.log | head -n 40 | tee $(SCAN_EXCERPT); \
	  if test $$status -eq 0 && grep -qx 'SCAN SHIFT DONE' $(SCAN_DIR)/good/sim.log \
	     && ! grep -q 'failed the shift' $(SCAN_DIR)/good/sim.log; then \
	    echo "scan shift: PASS" | tee -a $(SCAN_EXCERPT); \
	  else echo "scan shift: FAIL (status $$status, see $(SCAN_DIR)/good/sim.log)" | tee -a $(SCAN_EXCERPT); exit 1; fi

# One SI pin rewired in a scratch copy of the netlist. The bench must fail on it.
scan-shift-broken: $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/broken
	$(SCAN_PREPARE) --out $(SCAN_DIR)/broken --break-chain $(SCAN_BROKEN) > $(SCAN_DIR)/broken/prepare.log
	timeout 1200 $(call SCAN_SIM,$(SCAN_DIR)/broken) > $(SCAN_DIR)/broken/sim.log 2>&1; \
	  status=$$?; grep '^chain' $(SCAN_DIR)/broken/sim.log | head -n 40; \
	  if test $$status -ne 0 && grep -q "chain $(SCAN_BROKEN) failed the shift" $(SCAN_DIR)/broken/sim.log; then \
	    echo "scan shift: broken chain $(SCAN_BROKEN) found"; \
	  else echo "scan shift: FAIL (broken chain not found, status $$status)"; exit 1; fi
