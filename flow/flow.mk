DESIGN       ?= violane_rfr
FLOW_DIR     ?= flow
BUILD_DIR    ?= build/$(DESIGN)
NETLIST      ?= $(BUILD_DIR)/synth.v
SDC_FILE     ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc
LAYOUT_SDC_FILE ?= constraints/layout.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
KLAYOUT      ?= klayout

export DESIGN BUILD_DIR NETLIST SDC_FILE SHIFT_SDC_FILE LAYOUT_SDC_FILE PLATFORM_DIR THREADS

STAGES      := floorplan place cts route eco final
LIB         := $(FLOW_DIR)/lib
BLOCK       := $(FLOW_DIR)/$(DESIGN)
COMMON_TCL  := $(LIB)/read.tcl $(LIB)/reports.tcl $(BLOCK)/setup.tcl
LAYOUT_SDC  := $(LAYOUT_SDC_FILE) $(SDC_FILE)
LOG_DIR     := $(BUILD_DIR)/logs
LEF_FILES    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES    = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: floorplan place cts route finish eco picture FORCE
floorplan: $(BUILD_DIR)/floorplan.odb
place:     $(BUILD_DIR)/place.odb
cts:       $(BUILD_DIR)/cts.odb
route:     $(BUILD_DIR)/route.odb
finish:    $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
eco:       $(BUILD_DIR)/eco.odb
picture:   $(BUILD_DIR)/place.png

# INPUT DIGESTS
# A digest file is rewritten only when the content of an input changes, and each stage
# depends on its digest, so a touched but unchanged file redoes nothing.
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/floorplan.inputs: $(NETLIST) $(LAYOUT_SDC) $(COMMON_TCL) $(LIB)/floorplan.tcl $(LIB)/pdn.tcl $(LIB)/scan.tcl \
                               $(BLOCK)/floorplan.tcl $(BLOCK)/pins.tcl $(BLOCK)/pin_order.tcl $(BLOCK)/pdn.tcl
$(BUILD_DIR)/place.inputs:     $(BUILD_DIR)/floorplan.odb $(LAYOUT_SDC) $(COMMON_TCL) $(LIB)/place.tcl $(LIB)/scan.tcl $(BLOCK)/place.tcl
$(BUILD_DIR)/cts.inputs:       $(BUILD_DIR)/place.odb $(LAYOUT_SDC) $(COMMON_TCL) $(LIB)/cts.tcl $(LIB)/scan.tcl $(BLOCK)/clock.tcl
$(BUILD_DIR)/route.inputs:     $(BUILD_DIR)/cts.odb $(LAYOUT_SDC) $(COMMON_TCL) $(LIB)/route.tcl $(LIB)/eco.tcl
$(BUILD_DIR)/eco.inputs:       $(BUILD_DIR)/route.odb $(LAYOUT_SDC) $(SHIFT_SDC_FILE) $(COMMON_TCL) $(LIB)/eco.tcl $(BLOCK)/eco.tcl
$(BUILD_DIR)/final.inputs:     $(BUILD_DIR)/eco.odb $(LAYOUT_SDC) $(COMMON_TCL) $(LIB)/finish.tcl

# STAGES
SCRIPT_floorplan := $(LIB)/floorplan.tcl
SCRIPT_place     := $(LIB)/place.tcl
SCRIPT_cts       := $(LIB)/cts.tcl
SCRIPT_route     := $(LIB)/route.tcl
SCRIPT_final     := $(LIB)/finish.tcl
SCRIPT_eco       := $(BLOCK)/eco.tcl

$(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).def): $(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb
	@test -f $@

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LOG_DIR)
	STAGE_SDC_FILE=$(LAYOUT_SDC_FILE) $(PNR) -exit $(SCRIPT_$*) > $(LOG_DIR)/$*.log 2>&1 || { tail -20 $(LOG_DIR)/$*.log; exit 1; }

# FINISH
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(LIB)/merge_gds.py $(LIB)/layout_options.py
	$(KLAYOUT) -zz -r $(LIB)/merge_gds.py -rd def_file=$< -rd "lefs=$(LEF_FILES)" \
	  -rd "gds_files=$(GDS_FILES)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def $(LIB)/picture.py $(LIB)/layout_options.py
	$(KLAYOUT) -zz -r $(LIB)/picture.py -rd layout=$< -rd "lefs=$(LEF_FILES)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ -rd width=1200 \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# FLOORPLAN CHECK
.PHONY: check_floorplan
check_floorplan: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/place.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/place.def \
	  --settings $(BLOCK)/setup.tcl --pins $(BLOCK)/pin_order.tcl --lefs $(LEF_FILES) \
	  --report $(BUILD_DIR)/reports/floorplan.txt

# The check must fail on a layout that breaks the floorplan, or it proves nothing.
.PHONY: check_floorplan_bad
check_floorplan_bad:
	@mkdir -p $(BUILD_DIR)
	@! python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad/placed.def \
	  --placed tests/cases/floorplan_bad/placed.def --settings tests/cases/floorplan_bad/setup.tcl \
	  --pins $(BLOCK)/pin_order.tcl --lefs $(LEF_FILES) --report tests/cases/floorplan_bad/floorplan.txt \
	  > $(BUILD_DIR)/check_floorplan_bad.txt
	@grep -c '^FAIL' $(BUILD_DIR)/check_floorplan_bad.txt | sed 's/$$/ faults found in the bad floorplan/'

# A netlist that starts 1.2 points over the rule in the right outline must fail on that figure alone.
.PHONY: check_floorplan_util_bad
check_floorplan_util_bad: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/place.def
	@! python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/place.def \
	  --settings $(BLOCK)/setup.tcl --pins $(BLOCK)/pin_order.tcl --lefs $(LEF_FILES) \
	  --report tests/cases/floorplan_bad/floorplan_53v2.txt > $(BUILD_DIR)/check_floorplan_util_bad.txt
	@grep '^FAIL' $(BUILD_DIR)/check_floorplan_util_bad.txt | paste -s -d ';' - | sed 's/^/floorplan check misses at 53.2%: /'

# PINS
# Slice assembly keeps release 1.0's pins on their edges and layers and in their order. The
# outline of the low-power netlist moves every position, so each pin must stand where the table
# generated from the frozen floorplan puts it, unless the integration note lists it as moved
# along its edge, and the order check compares edges, layers and order with 1.0's table.
PIN_TABLE    := $(BLOCK)/pins_lp.txt
ORDER_TABLE  := $(BLOCK)/pins_1v0.txt
MOVED_PINS   := doc/integration/moved_pins.rst
PINS_INPUT   ?= $(FINAL_DEF)

.PHONY: check-pins check-pins-order check-pins-bad pin-table
check-pins: $(PINS_INPUT) check-pins-order
	python3 scripts/pin_order.py --def $(PINS_INPUT) --table $(PIN_TABLE) --moved $(MOVED_PINS) --name frozen

check-pins-order: $(PINS_INPUT)
	python3 scripts/pin_order.py --def $(PINS_INPUT) --table $(ORDER_TABLE) --order-only

# Two south-edge bits that trade places must fail the order check.
check-pins-bad: $(PINS_INPUT)
	@mkdir -p $(BUILD_DIR)
	@sed -f tests/cases/views/pins_bad.sed $(PINS_INPUT) > $(BUILD_DIR)/pins_bad.def
	@! python3 scripts/pin_order.py --def $(BUILD_DIR)/pins_bad.def --table $(ORDER_TABLE) --order-only \
	  > $(BUILD_DIR)/pins_bad.txt
	@grep '^FAIL' $(BUILD_DIR)/pins_bad.txt | paste -s -d ';' - | sed 's/^/pin order check misses on the swapped bits: /'

pin-table: $(BUILD_DIR)/floorplan.def
	python3 scripts/pin_order.py --def $< --table $(PIN_TABLE) --write \
	  --source "floorplan DEF of the frozen low-power netlist"
