# RELEASE 1.1 LAYOUT ECO
# The release 1.1 netlist is patched into the routed database of release 1.0 at the nets that change,
# proved equal before layout, placed among the locked cells of 1.0, repaired and routed again.
ECO1_OUT       ?= $(BUILD)/eco1
ECO1_TAG       ?= eco1
ECO1_START     ?= $(BUILD_DIR)/final.odb
ECO1_START_V   ?= $(BUILD_DIR)/final.v
ECO1_DIFF       = $(ECO1_OUT)/diff
ECO1_LAYOUT     = $(ECO1_OUT)/layout
ECO1_PATCH      = $(ECO1_LAYOUT)/patch.tcl
ECO1_CELLS      = $(ECO1_OUT)/cells.json
ECO1_LIBRARIES  = $(LAYOUT_LIBRARIES)
ECO1_PATCH_SCRIPTS = flow/eco1/netlist.py flow/eco1/diff.py flow/eco1/rectify.py flow/eco1/patch.sh tools/eco1_prove.sh
ECO1_ENV        = DESIGN=$(DESIGN) BUILD_DIR=$(ECO1_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                  SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) LAYOUT_SDC_FILE=$(LAYOUT_SDC_FILE) \
                  STAGE_SDC_FILE=$(LAYOUT_SDC_FILE)

.PHONY: eco1-patch eco1-layout eco1-timing eco1-report

$(ECO1_START_V): $(ECO1_START)
	@test -f $@

# PATCH
STAMP_FILES_$(ECO1_TAG)-patch = $(ECO1_START_V) $(ECO1_NETLIST) $(ECO1_DIFF)/points.json $(ECO1_PATCH_SCRIPTS) $(ECO1_LIBRARIES)
$(STAMPS)/$(ECO1_TAG)-patch.sum: $(ECO1_START_V) $(ECO1_DIFF)/points.json

$(ECO1_PATCH): $(STAMPS)/$(ECO1_TAG)-patch.sum
	@mkdir -p $(@D)
	flow/eco1/patch.sh $(ECO1_OUT)/patch $(ECO1_START_V) $(ECO1_NETLIST) $(ECO1_DIFF)/points.json \
	  $(ECO1_LIBRARIES) $(ECO1_CELLS) $@.new > $(ECO1_LAYOUT)/patch.log || { cat $(ECO1_LAYOUT)/patch.log; exit 1; }
	cat $(ECO1_LAYOUT)/patch.log
	mv $@.new $@

eco1-patch: $(ECO1_PATCH)

# LAYOUT
STAMP_FILES_$(ECO1_TAG)-layout = $(ECO1_START) $(ECO1_PATCH) flow/eco1/layout.tcl $(COMMON_TCL) $(LIB)/eco.tcl \
                                 $(LIB)/scan.tcl $(LAYOUT_SDC)
ECO1_ROUTE     ?= changed
STAMP_TEXT_$(ECO1_TAG)-layout = $(PNR) threads $(THREADS) route $(ECO1_ROUTE)
$(STAMPS)/$(ECO1_TAG)-layout.sum: $(ECO1_START) $(ECO1_PATCH)

$(ECO1_LAYOUT)/final.odb: $(STAMPS)/$(ECO1_TAG)-layout.sum
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO1_LAYOUT)/logs
	$(ECO1_ENV) ECO1_START=$(ECO1_START) ECO1_PATCH=$(ECO1_PATCH) ECO1_ROUTE=$(ECO1_ROUTE) $(PNR) -exit flow/eco1/layout.tcl \
	  > $(ECO1_LAYOUT)/logs/layout.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/layout.log; exit 1; }
	cat $(ECO1_LAYOUT)/reports/patch.txt

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.spef: $(ECO1_LAYOUT)/final.odb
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

# FROZEN EXCEPTIONS
# The sign-off configuration includes the committed list of start cells that the patch removed. It is
# written from both layouts and must equal the committed copy.
ECO1_EXCEPT = signoff/violane_rfr_eco1.except.toml

$(ECO1_LAYOUT)/except.toml: $(ECO1_LAYOUT)/final.def flow/eco1/except.py
	$(PYTHON) flow/eco1/except.py --start $(BUILD_DIR)/final.def --final $< --out $@

.PHONY: eco1-except eco1-except-update
eco1-except: $(ECO1_LAYOUT)/except.toml
	cmp -s $< $(ECO1_EXCEPT) || { echo "$(ECO1_EXCEPT) differs from the layout: make eco1-except-update"; exit 1; }

eco1-except-update: $(ECO1_LAYOUT)/except.toml
	cp $< $(ECO1_EXCEPT)
