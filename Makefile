TOP := violane_rfr
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
LEVEL := $(TOP)_lp
CONFIG := signoff/$(LEVEL).toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_LIST := $(BUILD)/synth/rtl.f
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAMPS := $(BUILD)/stamps

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth xcheck check-vt equiv equiv-synth early check-floorplan check-flow-logs signoff ci clean power-sources

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content or the stage's command changes, so dates never trigger a rerun.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(STAMP_FILES_$*)) ; echo '$(STAMP_TEXT_$*)' ; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# RTL LIST
STAMP_FILES_rtl := design.json $(RTL_FILES)
$(RTL_LIST): $(STAMPS)/rtl.sum
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

# TOOLS
include tools/tools.mk

# LAYOUT AND MODELS
-include flow/flow.mk
-include model/model.mk
include model/proof.mk
-include flow/measure.mk
-include flow/handoff.mk

PLACED_DEF ?= $(BUILD_DIR)/place.def
PLACED_NETLIST ?= $(BUILD)/equiv/place.v
FINAL_DEF ?= $(BUILD_DIR)/final.def
FINAL_GDS ?= $(BUILD_DIR)/final.gds
FLOW_LOGS ?= $(wildcard $(BUILD_DIR)/logs/floorplan.log $(BUILD_DIR)/logs/place.log $(BUILD_DIR)/reports/*)

# SYNTHESIS, EQUIVALENCE, BENCH AND CHECKS
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))

synth: $(NETLIST)

# EARLY SIGN-OFF AND FLOORPLAN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j 4

check-floorplan: check_floorplan

# OWN CHECKS
xcheck:
	scripts/xcheck.sh

# SLVT SHARE
# Counted over the standard cells of a netlist or DEF, leaving out taps,
# fillers and decaps. The limit is the specification's.
VT_INPUT ?= $(FINAL_DEF)
SLVT_LIMIT_PCT := 32

check-vt: $(VT_INPUT)
	awk -v limit=$(SLVT_LIMIT_PCT) ' \
	  { cell = ($$1 == "-") ? $$3 : $$1 } \
	  cell ~ /_ASAP7_75t_(L|R|SL)$$/ && cell !~ /^(TAPCELL|FILLER|DECAP)/ { total++; if (cell ~ /_SL$$/) slvt++ } \
	  END { share = total ? 100 * slvt / total : 100; \
	        printf "SLVT %d of %d cells, %.1f%% (limit %d%%)\n", slvt, total, share, limit; \
	        exit !(total > 0 && share <= limit) }' $(VT_INPUT)

# SIGN-OFF
# The project's own checks run even when the command fails, so that one run
# lists every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
# An own check that fails is open, not failed, when signoff/pending lists it under its target's
# name (a key without a colon), and a listed check that passes is a miss, as for the command's rows.
SIGNOFF_SCRIPTS ?= xcheck check-floorplan check-pins check-pins-bad check-vt scan-shift \
                   measure-util measure-vt measure-clock measure-hop measure-thru handoff handoff-check
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
PENDING := signoff/pending

signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	rm -f $(BUILD)/signoff.misses $(BUILD)/signoff.open
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "sign-off command" >> $(BUILD)/signoff.misses
	for check in $(SIGNOFF_SCRIPTS); do \
	  listed=$$(grep -c "^$$check " $(PENDING) || true); \
	  if $(MAKE) $$check; then \
	    test $$listed -eq 0 || echo "$$check passes but is listed in $(PENDING)" >> $(BUILD)/signoff.misses; \
	  elif test $$listed -gt 0; then echo $$check >> $(BUILD)/signoff.open; \
	  else echo $$check >> $(BUILD)/signoff.misses; fi; \
	done
	test ! -s $(BUILD)/signoff.open || { echo "open, listed in $(PENDING):"; cat $(BUILD)/signoff.open; }
	test ! -s $(BUILD)/signoff.misses || { echo "failed:"; cat $(BUILD)/signoff.misses; exit 1; }

# CI
ci:
	.ci/run

clean:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff

# POWER FEED POINTS
# The committed copy is regenerated from the power grid whenever it moves.
power-sources: $(BUILD_DIR)/floorplan.def
	{ echo "# Generated from the power grid by flow/lib/pdn.tcl through 'make power-sources'; do not edit."; \
	  cat $(BUILD_DIR)/power_sources.toml; } > signoff/$(LEVEL).power.toml
