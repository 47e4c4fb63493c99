# MEASUREMENTS ON THE ROUTED DATABASE
# The routed database is only checked for, never named as a prerequisite, so that a measurement
# never starts a stage of the layout.
MEASURE_DIR    := $(BUILD_DIR)/measure
MEASURE_INPUTS := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/reports/floorplan.txt

.PHONY: measure measure-util measure-vt measure-clock measure-hop measure-thru measure-inputs

measure: measure-util measure-vt measure-clock measure-hop measure-thru

measure-inputs:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(MEASURE_INPUTS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(MEASURE_DIR)

measure-util measure-vt measure-hop measure-thru: measure-%: measure-inputs
	@rm -f $(MEASURE_DIR)/$*.txt
	$(PNR) -exit scripts/measure_$*.tcl > $(MEASURE_DIR)/$*.log 2>&1 || { tail -n 80 $(MEASURE_DIR)/$*.log; exit 1; }
	@cat $(MEASURE_DIR)/$*.txt

# Each corner is read alone, so that the arrival times are those of that corner.
measure-clock: measure-inputs
	@rm -f $(MEASURE_DIR)/clock_slow.txt $(MEASURE_DIR)/clock_fast.txt
	@status=0; for corner in slow fast; do \
	  echo "$(PNR) -exit scripts/measure_clock.tcl ($$corner)"; \
	  MEASURE_CORNER=$$corner $(PNR) -exit scripts/measure_clock.tcl > $(MEASURE_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  cat $(MEASURE_DIR)/clock_$$corner.txt || status=1; \
	done; exit $$status

# Every measurement must miss on a bad input, or it proves nothing. The clock check is seen to
# miss on the skew of the routed database itself.
MEASURE_CASES := tests/cases/measure
MEASURE_BAD   := $(BUILD)/measure/bad

.PHONY: measure-bad
measure-bad: measure-inputs
	@rm -rf $(MEASURE_BAD)
	@mkdir -p $(MEASURE_BAD)
	@for case in "util MEASURE_FLOORPLAN=$(MEASURE_CASES)/floorplan_bad.txt" \
	             "vt MEASURE_DEF=$(MEASURE_CASES)/vt_bad.def" \
	             "hop SDC_FILE=$(MEASURE_CASES)/tight.sdc" \
	             "thru SDC_FILE=$(MEASURE_CASES)/tight.sdc"; do \
	  set -- $$case; \
	  if env MEASURE_DIR=$(MEASURE_BAD) $$2 $(PNR) -exit scripts/measure_$$1.tcl > $(MEASURE_BAD)/$$1.log 2>&1; then \
	    echo "measure-$$1 passed a bad input ($$2)"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(MEASURE_BAD)/$$1.txt || { echo "measure-$$1 stopped on $$2"; tail -n 20 $(MEASURE_BAD)/$$1.log; exit 1; }; \
	  echo "measure-$$1 misses on $$2: $$(grep -h -m 3 -e MISS -e '^SLVT share' -e '^FAIL' $(MEASURE_BAD)/$$1.txt | tr -s ' ' | paste -s -d ';' -)"; \
	done
