# PLACEMENT CHECKS
CHECK_DIR := $(BUILD)/checks

check-flow-logs: $(PLACED_DEF) $(LAYOUT_LIBRARIES)
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  CHECK_DEF=$(PLACED_DEF) CHECK_LIBRARIES=$(LAYOUT_LIBRARIES) CHECK_SDC=constraints/$$mode.sdc \
	    $(PNR) -exit -log $(CHECK_DIR)/place_checks_$$mode.log tools/place_checks.tcl > /dev/null 2>&1 \
	    || echo "place checks in mode $$mode stopped" >> $(CHECK_DIR)/stopped; \
	done
	tools/check_flow_logs.sh $(CHECK_DIR)/place_checks_func.log $(CHECK_DIR)/place_checks_shift.log $(FLOW_LOGS)
	test ! -f $(CHECK_DIR)/stopped || { cat $(CHECK_DIR)/stopped; exit 1; }
