# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv
REFERENCE := $(SYNTH_DIR)/out/reference.v
SCAN_REFERENCE := $(SYNTH_DIR)/scan_reference.v

# The synthesized netlist against the RTL.
equiv-synth: $(NETLIST)
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck_job.sh $(EQUIV_DIR)/synth $(REFERENCE) $(NETLIST) $(SYNTH_DIR)/out/libraries.txt $(SYNTH_DIR)/out/stages
	cd $$(realpath $(EQUIV_DIR)/synth) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log; exit $$status

# The netlist at the end of placement, with scan stitched, against the RTL
# without its scan outputs.
$(SCAN_REFERENCE): $(NETLIST)
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/out/libraries.txt)) --remove-port scan_out -o $@ $(RTL_FILES) > $(SYNTH_DIR)/scan_reference.log 2>&1

equiv: $(PLACED_NETLIST) $(SCAN_REFERENCE) $(LAYOUT_LIBRARIES)
	EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck_job.sh $(EQUIV_DIR)/placed $(SCAN_REFERENCE) $(PLACED_NETLIST) $(LAYOUT_LIBRARIES) $(SYNTH_DIR)/out/stages scan
	cd $$(realpath $(EQUIV_DIR)/placed) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log; exit $$status

# The placed netlist, written from the DEF that placement hands on.
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(@D)
	NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@ $(PNR) -exit tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }
