TOP := violane_rfr
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml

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
-include eco/eco.mk
-include flow/eco1.mk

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
SIGNOFF_SCRIPTS ?= xcheck check-floorplan check-vt scan-shift measure handoff handoff-check
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

# Both releases are signed off, 1.0 first, since the 1.1 layout is an ECO on
# its routed database.
signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	rm -f $(BUILD)/signoff.misses
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "sign-off command" >> $(BUILD)/signoff.misses
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check HANDOFF_RELEASE=1.0 || echo $$check >> $(BUILD)/signoff.misses; done
	$(MAKE) signoff-eco1 || echo "release 1.1" >> $(BUILD)/signoff.misses
	test ! -s $(BUILD)/signoff.misses || { echo "failed:"; cat $(BUILD)/signoff.misses; exit 1; }

# SIGN-OFF OF RELEASE 1.1
ECO1_CONFIG     := signoff/$(TOP)_eco1.toml
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_SCRIPTS    ?= eco1-xcheck eco1-check-vt eco1-floorplan eco1-scan-shift eco1-measure eco1-handoff eco1-check

.PHONY: signoff-eco1 eco1-xcheck eco1-check-vt eco1-floorplan eco1-scan-shift eco1-measure eco1-handoff
signoff-eco1: $(ECO1_DESIGN)
	rm -f $(BUILD)/signoff_eco1.misses
	$(MAKE) eco1-synth eco1-layout eco1-except || echo "layout ECO" >> $(BUILD)/signoff_eco1.misses
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "sign-off command" >> $(BUILD)/signoff_eco1.misses
	for check in $(ECO1_SCRIPTS); do $(MAKE) $$check || echo $$check >> $(BUILD)/signoff_eco1.misses; done
	test ! -s $(BUILD)/signoff_eco1.misses || { echo "failed in release 1.1:"; cat $(BUILD)/signoff_eco1.misses; exit 1; }

eco1-xcheck: $(ECO1_DESIGN)
	XCHECK_DESIGN=$(ECO1_DESIGN) XCHECK_DIR=$(abspath $(ECO1_DIR)/xcheck) scripts/xcheck.sh

eco1-check-vt:
	$(MAKE) check-vt VT_INPUT=$(ECO1_LAYOUT_DIR)/final.def

eco1-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(ECO1_LAYOUT_DIR)/final.def \
	  --settings $(BLOCK)/setup.tcl --pins $(BLOCK)/pin_order.tcl --lefs $(LEF_FILES)

eco1-scan-shift:
	$(MAKE) scan-shift SCAN_CHAINS=$(ECO1_LAYOUT_DIR)/scan_chains.txt SCAN_NETLIST=$(ECO1_LAYOUT_DIR)/final.v \
	  SCAN_DIR=$(ECO1_DIR)/measure/scan SCAN_EXCERPT=$(ECO1_DIR)/measure/scan_shift.txt

eco1-measure:
	mkdir -p $(ECO1_LAYOUT_DIR)/reports
	cp $(BUILD_DIR)/reports/floorplan.txt $(ECO1_LAYOUT_DIR)/reports/floorplan.txt
	$(MAKE) measure BUILD_DIR=$(ECO1_LAYOUT_DIR)

ECO1_HANDOFF = HANDOFF_RELEASE=1.1 BUILD_DIR=$(ECO1_LAYOUT_DIR) HANDOFF_INPUT=$(ECO1_LAYOUT_DIR) \
               HANDOFF_DIR=$(ECO1_LAYOUT_DIR)/handoff

.PHONY: eco1-handoff-views
eco1-handoff:
	$(MAKE) handoff handoff-check $(ECO1_HANDOFF)

eco1-handoff-views:
	$(MAKE) handoff $(ECO1_HANDOFF)

# The views of release 1.1 follow those of 1.0 in the same command.
ifeq ($(HANDOFF_RELEASE),)
handoff: eco1-handoff-views
endif

# CI
ci:
	.ci/run

clean:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff

# POWER FEED POINTS
# The committed copy is regenerated from the power grid whenever it moves.
power-sources: $(BUILD_DIR)/floorplan.def
	{ echo "# Generated from the power grid by flow/lib/pdn.tcl through 'make power-sources'; do not edit."; \
	  cat $(BUILD_DIR)/power_sources.toml; } > signoff/$(TOP).power.toml
