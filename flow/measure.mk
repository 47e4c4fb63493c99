# MEASUREMENTS ON THE ROUTED DATABASE
# The routed database is only checked for, never named as a prerequisite, so that a measurement
# never starts a stage of the layout.
MEASURE_DIR     ?= $(BUILD_DIR)/measure
MEASURE_INPUTS  := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/reports/floorplan.txt
MEASURE_CORNERS := slow fast

.PHONY: measure measure-util measure-vt measure-clock measure-hop measure-thru measure-inputs

measure: measure-util measure-vt measure-clock measure-hop measure-thru

measure-inputs:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(MEASURE_INPUTS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(MEASURE_DIR)

measure-util measure-vt: measure-%: measure-inputs
	@rm -f $(MEASURE_DIR)/$*.txt
	MEASURE_DIR=$(MEASURE_DIR) $(PNR) -exit scripts/measure_$*.tcl > $(MEASURE_DIR)/$*.log 2>&1 || { tail -n 80 $(MEASURE_DIR)/$*.log; exit 1; }
	@cat $(MEASURE_DIR)/$*.txt

# Each corner is read alone, so that the arrival times and parasitics are those of that corner.
measure-clock measure-hop measure-thru: measure-%: measure-inputs
	@status=0; for corner in $(MEASURE_CORNERS); do \
	  rm -f $(MEASURE_DIR)/$*_$$corner.txt $(MEASURE_DIR)/$*_$$corner.tsv; \
	  echo "$(PNR) -exit scripts/measure_$*.tcl ($$corner)"; \
	  MEASURE_DIR=$(MEASURE_DIR) MEASURE_CORNER=$$corner $(PNR) -exit scripts/measure_$*.tcl \
	    > $(MEASURE_DIR)/$*_$$corner.log 2>&1 || status=1; \
	  cat $(MEASURE_DIR)/$*_$$corner.txt || { tail -n 40 $(MEASURE_DIR)/$*_$$corner.log; status=1; }; \
	done; exit $$status

# Every measurement must miss on a bad input, or it proves nothing.
MEASURE_CASES := tests/cases/measure
MEASURE_BAD   := $(BUILD_DIR)/measure/bad

.PHONY: measure-bad
measure-bad: measure-inputs
	@rm -rf $(MEASURE_BAD)
	@mkdir -p $(MEASURE_BAD)
	@for case in "util util MEASURE_FLOORPLAN=$(MEASURE_CASES)/floorplan_bad.txt" \
	             "util util MEASURE_FLOORPLAN=$(MEASURE_CASES)/floorplan_53v2.txt" \
	             "vt vt MEASURE_DEF=$(MEASURE_CASES)/vt_bad.def" \
	             "hop hop_slow MEASURE_CORNER=slow SDC_FILE=$(MEASURE_CASES)/tight.sdc" \
	             "thru thru_fast MEASURE_CORNER=fast SDC_FILE=$(MEASURE_CASES)/tight.sdc" \
	             "clock clock_slow MEASURE_CORNER=slow SDC_FILE=$(MEASURE_CASES)/clock_on_scan_en.sdc"; do \
	  set -- $$case; \
	  script=$$1; excerpt=$$2; shift 2; \
	  if env MEASURE_DIR=$(MEASURE_BAD) "$$@" $(PNR) -exit scripts/measure_$$script.tcl > $(MEASURE_BAD)/$$excerpt.log 2>&1; then \
	    echo "measure-$$script passed a bad input ($$*)"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(MEASURE_BAD)/$$excerpt.txt || { echo "measure-$$script stopped on $$*"; tail -n 20 $(MEASURE_BAD)/$$excerpt.log; exit 1; }; \
	  echo "measure-$$script misses on $$*: $$(grep -h -m 3 -e MISS -e '^SLVT share' -e 'no clock pins' -e '^FAIL' $(MEASURE_BAD)/$$excerpt.txt | tr -s ' ' | paste -s -d ';' -)"; \
	done

# POWER BREAKDOWN
# Sign-off's power of the workload test by kind, unit, register group and clock branch, read from a
# sign-off run folder and the routed netlist. The table must add up to sign-off's power_mw within 0.1 mW.
POWER_RUN     ?= $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))
POWER_NETLIST ?= $(BUILD_DIR)/final.v
POWER_LIMITS  ?= $(basename $(CONFIG)).limits.toml
POWER_CASES   := tests/cases/power
POWER_BAD     := $(BUILD_DIR)/power_breakdown_bad.txt

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --limits $(POWER_LIMITS) --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) \
	  --out $(BUILD_DIR)/power_breakdown.rst

# A power table whose rows miss the report's power_mw by 1 mW must fail.
power-breakdown-bad:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/power_breakdown.py --instances $(POWER_CASES)/instances.tsv --report $(POWER_CASES)/report.json \
	  --limits $(POWER_LIMITS) --activity $(POWER_CASES)/activity.tcl --netlist $(POWER_CASES)/final.v \
	  --out $(BUILD_DIR)/power_breakdown_bad.rst > $(POWER_BAD) 2>&1; then \
	  echo "power breakdown passed the bad case in $(POWER_CASES)"; exit 1; \
	fi
	@grep -q '^FAIL' $(POWER_BAD) || { echo "power breakdown stopped without a FAIL line"; tail -n 20 $(POWER_BAD); exit 1; }
	@grep '^FAIL' $(POWER_BAD) | sed 's|^|power breakdown misses on $(POWER_CASES): |'
