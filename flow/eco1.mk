# RELEASE 1.1 LAYOUT ECO
# The changed endpoints' cones from the release 1.1 netlist are copied into the routed database of
# release 1.0, placed with every other cell locked, repaired and routed again net by net.
ECO1_OUT       ?= $(BUILD)/eco1
ECO1_TAG       ?= eco1
ECO1_START     ?= $(BUILD_DIR)/final.odb
ECO1_START_V   ?= $(BUILD_DIR)/final.v
ECO1_DIFF       = $(ECO1_OUT)/diff
ECO1_LAYOUT     = $(ECO1_OUT)/layout
ECO1_PATCH      = $(ECO1_LAYOUT)/patch.tcl
ECO1_CELLS      = $(ECO1_OUT)/cells.json
ECO1_LIBRARIES  = $(LAYOUT_LIBRARIES)
ECO1_SCRIPTS    = flow/eco1/netlist.py flow/eco1/diff.py flow/eco1/cones.py
ECO1_ENV        = DESIGN=$(DESIGN) BUILD_DIR=$(ECO1_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                  SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) LAYOUT_SDC_FILE=$(LAYOUT_SDC_FILE) \
                  STAGE_SDC_FILE=$(LAYOUT_SDC_FILE)

.PHONY: eco1-patch eco1-layout eco1-timing eco1-report

$(ECO1_START_V): $(ECO1_START)
	@test -f $@

# PATCH
STAMP_FILES_$(ECO1_TAG)-patch = $(ECO1_START_V) $(ECO1_NETLIST) $(ECO1_DIFF)/points.json $(ECO1_SCRIPTS) $(ECO1_LIBRARIES)
$(STAMPS)/$(ECO1_TAG)-patch.sum: $(ECO1_START_V) $(ECO1_DIFF)/points.json

$(ECO1_PATCH): $(STAMPS)/$(ECO1_TAG)-patch.sum
	@mkdir -p $(@D)
	$(PYTHON) flow/eco1/cones.py --layout $(ECO1_START_V) --new $(ECO1_NETLIST) --points $(ECO1_DIFF)/points.json \
	  --libraries $(ECO1_LIBRARIES) --cache $(ECO1_CELLS) --out $@.new > $(ECO1_LAYOUT)/patch.log
	cat $(ECO1_LAYOUT)/patch.log
	mv $@.new $@

eco1-patch: $(ECO1_PATCH)

# LAYOUT
STAMP_FILES_$(ECO1_TAG)-layout = $(ECO1_START) $(ECO1_PATCH) flow/eco1/layout.tcl $(COMMON_TCL) $(LIB)/eco.tcl \
                                 $(LIB)/scan.tcl $(LAYOUT_SDC)
STAMP_TEXT_$(ECO1_TAG)-layout = $(PNR) threads $(THREADS)
$(STAMPS)/$(ECO1_TAG)-layout.sum: $(ECO1_START) $(ECO1_PATCH)

$(ECO1_LAYOUT)/final.odb: $(STAMPS)/$(ECO1_TAG)-layout.sum
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO1_LAYOUT)/logs
	$(ECO1_ENV) ECO1_START=$(ECO1_START) ECO1_PATCH=$(ECO1_PATCH) $(PNR) -exit flow/eco1/layout.tcl \
	  > $(ECO1_LAYOUT)/logs/layout.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/layout.log; exit 1; }
	cat $(ECO1_LAYOUT)/reports/patch.txt

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v: $(ECO1_LAYOUT)/final.odb
	@test -f $@

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def $(LIB)/merge_gds.py $(LIB)/layout_options.py
	$(KLAYOUT) -zz -r $(LIB)/merge_gds.py -rd def_file=$< -rd "lefs=$(LEF_FILES)" \
	  -rd "gds_files=$(GDS_FILES)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ \
	  > $(ECO1_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }

$(ECO1_LAYOUT)/final.png: $(ECO1_LAYOUT)/final.def $(LIB)/picture.py $(LIB)/layout_options.py
	$(KLAYOUT) -zz -r $(LIB)/picture.py -rd layout=$< -rd "lefs=$(LEF_FILES)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ -rd width=1200 \
	  > $(ECO1_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/picture.log; exit 1; }

eco1-layout: $(ECO1_LAYOUT)/final.gds $(ECO1_LAYOUT)/final.png $(ECO1_LAYOUT)/netlist.v

# TIMING BEFORE AND AFTER
# Both layouts are timed alike, in functional mode on their own extraction.
$(ECO1_LAYOUT)/reports/start.timing.txt: $(ECO1_START) flow/eco1/timing.tcl $(COMMON_TCL)
	@mkdir -p $(ECO1_LAYOUT)/logs
	$(ECO1_ENV) ECO1_TIMING_DB=$(ECO1_START) ECO1_TIMING_NAME=start $(PNR) -exit flow/eco1/timing.tcl \
	  > $(ECO1_LAYOUT)/logs/start.timing.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/start.timing.log; exit 1; }

$(ECO1_LAYOUT)/reports/final.timing.txt: $(ECO1_LAYOUT)/final.odb flow/eco1/timing.tcl $(COMMON_TCL)
	$(ECO1_ENV) ECO1_TIMING_DB=$(ECO1_LAYOUT)/final.odb ECO1_TIMING_NAME=final $(PNR) -exit flow/eco1/timing.tcl \
	  > $(ECO1_LAYOUT)/logs/final.timing.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/final.timing.log; exit 1; }

eco1-timing: $(ECO1_LAYOUT)/reports/start.timing.txt $(ECO1_LAYOUT)/reports/final.timing.txt
	for name in start final; do echo "== $$name"; sed -n '/worst setup/,/^$$/p;/worst hold/,/^$$/p' $(ECO1_LAYOUT)/reports/$$name.timing.txt | head -20; done

eco1-report: eco1-layout eco1-timing
	cat $(ECO1_LAYOUT)/reports/patch.txt
