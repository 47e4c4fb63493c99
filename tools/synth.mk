# SYNTHESIS
STAMP_FILES_synth := tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) design.json
STAMP_TEXT_synth := $(TOOL_VERSIONS) threads $(SYNTH_THREADS)

$(NETLIST): $(STAMPS)/synth.sum $(RTL_LIST)
	rm -rf $(SYNTH_DIR)/out
	$(SYNTH) tools/synth.tcl $(TOP) $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR)/out $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04[0-6]|OUT-0|SV-2)' $(SYNTH_DIR)/synth.log || true
	cp $(SYNTH_DIR)/out/netlist.v $@

# Repair in layout may take cells of every Vt, so checks of a layout read
# the slow views of all three.
$(LAYOUT_LIBRARIES): $(NETLIST)
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* | grep -v _SRAM_ > $@
	grep fakeram $(SYNTH_DIR)/out/libraries.txt >> $@
