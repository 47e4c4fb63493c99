# RELEASE 1.1 SYNTHESIS
# The patched copy is synthesized with the script and settings of release 1.0.
# ECO1_SOURCE names the design description of the source copy and ECO1_OUT the
# folder of the results, so another copy is built by changing these two.
ECO1_SOURCE    ?= $(BUILD)/eco1/design.json
ECO1_OUT       ?= $(BUILD)/eco1
ECO1_TAG       ?= eco1
ECO1_SYNTH_DIR  = $(ECO1_OUT)/synth
ECO1_NETLIST    = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_RTL_FILES  = $(shell test -f $(ECO1_SOURCE) && $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SOURCE))

STAMP_FILES_$(ECO1_TAG)-synth = tools/synth.tcl $(FUNC_SDC) $(ECO1_SOURCE) $(ECO1_RTL_FILES)
STAMP_TEXT_$(ECO1_TAG)-synth = $(TOOL_VERSIONS) threads $(SYNTH_THREADS)
$(STAMPS)/$(ECO1_TAG)-synth.sum: $(ECO1_SOURCE)

$(ECO1_NETLIST): $(STAMPS)/$(ECO1_TAG)-synth.sum
	rm -rf $(ECO1_SYNTH_DIR)/out
	mkdir -p $(ECO1_SYNTH_DIR)
	printf '%s\n' $(abspath $(ECO1_RTL_FILES)) > $(ECO1_SYNTH_DIR)/rtl.f
	$(SYNTH) tools/synth.tcl $(TOP) $(ECO1_SYNTH_DIR)/rtl.f $(FUNC_SDC) $(ECO1_SYNTH_DIR)/out $(SYNTH_THREADS) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04[0-6]|OUT-0|SV-2)' $(ECO1_SYNTH_DIR)/synth.log || true
	cp $(ECO1_SYNTH_DIR)/out/netlist.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# CHANGED ENDPOINTS
# Candidates come from simulation of both netlists, and the equivalence checker proves every point
# left out of the patch equal, on copies of the netlists cut at registers, clock gates and macros.
ECO1_DIFF = $(ECO1_OUT)/diff
ECO1_CELLS = $(ECO1_OUT)/cells.json

STAMP_FILES_$(ECO1_TAG)-diff = $(NETLIST) $(ECO1_NETLIST) flow/eco1/netlist.py flow/eco1/diff.py \
                               tools/eco1_diff.sh tools/eco1_prove.sh $(LAYOUT_LIBRARIES)
STAMP_TEXT_$(ECO1_TAG)-diff = $(TOOL_VERSIONS) threads $(EQUIV_THREADS)
$(STAMPS)/$(ECO1_TAG)-diff.sum: $(NETLIST) $(ECO1_NETLIST) $(LAYOUT_LIBRARIES)

$(ECO1_DIFF)/points.json: $(STAMPS)/$(ECO1_TAG)-diff.sum
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eco1_diff.sh $(ECO1_DIFF) $(NETLIST) $(ECO1_NETLIST) $(LAYOUT_LIBRARIES) $(ECO1_CELLS)

.PHONY: eco1-diff eco1-check
eco1-diff: $(ECO1_DIFF)/points.json

# PATCHED LAYOUT AGAINST THE NEW NETLIST
# The netlist of the patched layout must match the release 1.1 netlist at every point, with the
# scan enable held low. No point may be left to simulation here.
eco1-check: $(ECO1_OUT)/layout/final.v $(ECO1_NETLIST) $(LAYOUT_LIBRARIES)
	$(PYTHON) flow/eco1/diff.py --old $(ECO1_OUT)/layout/final.v --new $(ECO1_NETLIST) --libraries $(LAYOUT_LIBRARIES) \
	  --cache $(ECO1_CELLS) --out $(ECO1_OUT)/check > $(ECO1_OUT)/check.txt
	head -1 $(ECO1_OUT)/check.txt
	$(PYTHON) -c 'import json, sys; p = json.load(open(sys.argv[1])); sys.exit(1 if p["changed"] or p["added"] or p["removed"] else 0)' \
	  $(ECO1_OUT)/check/points.json || { echo "patched layout differs from the new netlist at the points above"; exit 1; }
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eco1_prove.sh $(ECO1_OUT)/check/proof $(ECO1_OUT)/check/old_cut.v \
	  $(ECO1_OUT)/check/new_cut.v $(LAYOUT_LIBRARIES) 'scan_en: 0'

# The patched netlist, written from the patched DEF as for the placed netlist.
$(ECO1_OUT)/layout/netlist.v: $(ECO1_OUT)/layout/final.def
	NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl > $(@D)/logs/write_netlist.log 2>&1 \
	  || { tail -5 $(@D)/logs/write_netlist.log; exit 1; }
