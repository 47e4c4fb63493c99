# HAND-OFF VIEWS
# The routed database is only checked for, never named as a prerequisite, so that building the
# views never starts a stage of the layout. HANDOFF_INPUT can point at a copy of the finished files.
HANDOFF_INPUT   ?= $(BUILD_DIR)
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
HANDOFF_FILES   := final.odb final.def final.v final.spef final.gds
HANDOFF_CASES   := tests/cases/views

.PHONY: handoff handoff-inputs handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
        $(addprefix handoff-lib-,$(HANDOFF_CORNERS)) $(addprefix handoff-sdc-,$(HANDOFF_CORNERS))

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

# Every file must be at least as new as the database, or a layout run was caught halfway.
handoff-inputs:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_INPUT)/$$file || { echo "missing $(HANDOFF_INPUT)/$$file"; exit 1; }; \
	  test ! $(HANDOFF_INPUT)/final.odb -nt $(HANDOFF_INPUT)/$$file || \
	    { echo "$(HANDOFF_INPUT)/$$file is older than final.odb"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)

# GDS, NETLIST AND SPEF
handoff-gds: handoff-inputs
	cp $(HANDOFF_INPUT)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	@test -s $(HANDOFF_DIR)/$(DESIGN).gds && echo "GDS: $$(stat -c %s $(HANDOFF_DIR)/$(DESIGN).gds) bytes"

# The chains are stitched in the routed netlist, so every flop must be a scan flop and both scan
# buses must be 16 bits wide. The scan shift simulation proves the chains themselves.
handoff-netlist: handoff-inputs
	cp $(HANDOFF_INPUT)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	@netlist=$(HANDOFF_DIR)/$(DESIGN).v; \
	 grep -q '^module $(DESIGN) ' $$netlist || { echo "netlist: no module $(DESIGN)"; exit 1; }; \
	 for bus in scan_in scan_out; do \
	   grep -q -E "^ *(input|output) \[15:0\] $$bus;" $$netlist || { echo "netlist: $$bus is not 16 bits"; exit 1; }; \
	 done; \
	 plain=$$(grep -c -E '^ *DFF[A-Z]*x[0-9]+_ASAP7' $$netlist); \
	 scan=$$(grep -c -E '^ *SDF[HL]x[0-9]+_ASAP7' $$netlist); \
	 test $$plain -eq 0 -a $$scan -gt 0 || { echo "netlist: $$plain flops without scan, $$scan with"; exit 1; }; \
	 echo "netlist: module $(DESIGN), $$scan scan flops and none without, scan_in and scan_out of 16 bits"

# The kit's extraction rules hold one set of wire parasitics, so the one extraction serves every
# corner. The corner names are links to it.
handoff-spef: handoff-inputs
	cp $(HANDOFF_INPUT)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	@grep -q '^\*DESIGN "$(DESIGN)"' $(HANDOFF_DIR)/$(DESIGN).spef || { echo "SPEF: not of $(DESIGN)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do ln -sf $(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	@echo "SPEF: $$(grep -c '^\*D_NET' $(HANDOFF_DIR)/$(DESIGN).spef) nets"

# SDC
# Each mode is written for every corner, with the port delays counted from the clock port, so
# that the files name nothing inside the block and nothing on this machine. The model of a corner
# is written from its functional file less set_driving_cell. The timing model would otherwise count
# the driver of the clock port into every arc, and the top would read hold about 25 ps too kindly.
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_CORNERS))

$(addprefix handoff-sdc-,$(HANDOFF_CORNERS)): handoff-sdc-%: handoff-inputs
	@for pair in $(HANDOFF_MODES); do \
	  mode=$${pair%%:*}; sdc=$${pair#*:}; out=$(HANDOFF_DIR)/$(DESIGN)_$${mode}_$*.sdc; \
	  echo "$(PNR) -exit scripts/handoff_sdc.tcl ($$mode, $*)"; \
	  BUILD_DIR=$(HANDOFF_INPUT) HANDOFF_CORNER=$* HANDOFF_MODE_SDC=$$sdc HANDOFF_SDC=$$out \
	    $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$${mode}_$*.log 2>&1 || \
	    { tail -20 $(HANDOFF_DIR)/sdc_$${mode}_$*.log; exit 1; }; \
	  ! grep -n -E '(^|[[:space:]"{])/[[:alnum:]_.]|^[[:space:]]*source[[:space:]]' $$out || \
	    { echo "SDC $$mode $*: a path or source above"; exit 1; }; \
	  tail -1 $(HANDOFF_DIR)/sdc_$${mode}_$*.log; \
	done
	@func=$(HANDOFF_DIR)/$(DESIGN)_func_$*.sdc; views=$(HANDOFF_DIR)/$(DESIGN)_views_$*.sdc; \
	 sed '/^[[:space:]]*set_driving_cell\b/d' $$func > $$views; \
	 removed=$$(grep -c '^[[:space:]]*set_driving_cell\b' $$func); \
	 test $$removed -gt 0 && ! grep -q set_driving_cell $$views && \
	   test $$(( $$(wc -l < $$func) - $$(wc -l < $$views) )) -eq $$removed || { echo "views SDC $*: bad edit"; exit 1; }; \
	 echo "SDC $*: func, shift, and views less $$removed set_driving_cell"

# LEF
handoff-lef: handoff-inputs
	BUILD_DIR=$(HANDOFF_INPUT) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  $(PNR) -exit $(LIB)/handoff_lef.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	@$(PYTHON) scripts/check_lef.py --def $(HANDOFF_INPUT)/final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef

# LIBERTY
# Each corner is written in a session of its own. With several corners loaded every model gets
# the slow clock-to-output, which hides hold misses at the top.
handoff-lib: $(addprefix handoff-lib-,$(HANDOFF_CORNERS))

$(addprefix handoff-lib-,$(HANDOFF_CORNERS)): handoff-lib-%: handoff-inputs handoff-sdc-%
	BUILD_DIR=$(HANDOFF_INPUT) SDC_FILE=$(HANDOFF_DIR)/$(DESIGN)_views_$*.sdc HANDOFF_CORNER=$* \
	  HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
	  $(PNR) -exit $(LIB)/handoff_model.tcl > $(HANDOFF_DIR)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lib_$*.log; exit 1; }
	@awk ' \
	  FNR == 1 { file++ } \
	  file == 1 && /^PINS/ { in_pins = 1; next } \
	  file == 1 && /^END PINS/ { in_pins = 0 } \
	  file == 1 && in_pins && /^ *- / && !/USE (POWER|GROUND)/ { port[$$2] = 1; ports++ } \
	  file == 2 && /^ *pin\("/ { split($$0, part, "\""); pin = part[2]; if (!(pin in found)) pins++; found[pin] = 1 } \
	  file == 2 && /related_pin : "clk"/ { clk_arcs++ } \
	  file == 2 && pin == "clk" && /timing_type : minimum_period/ { period = 1 } \
	  file == 2 && period == 1 && /values/ { split($$0, part, "\""); period = part[2] } \
	  END { \
	    bad = 0; \
	    for (name in port) if (!(name in found)) { print "Liberty $*: no pin " name; bad++ } \
	    if (clk_arcs == 0) { print "Liberty $*: no arc on clk"; bad++ } \
	    printf "Liberty $*: %d pins for %d ports, %d arcs and checks on clk, clk period at least %s ps\n", \
	      pins, ports, clk_arcs, period; \
	    exit (bad > 0) \
	  }' $(HANDOFF_INPUT)/final.def $(HANDOFF_DIR)/$(DESIGN)_$*.lib

# VIEW CHECK
# The timing model of each corner, in a shell with the abstract, against the routed block, both
# timed with the hand-off constraints of that corner at a sample of ports of every interface.
# A port may read at most 5 ps apart in the two, the hold margin that the layout keeps for the
# top's flat timing, since a model that reads hold better by more spends a margin the block lacks.
VIEW_TOLERANCE := 5
VIEW_DIR       ?= $(HANDOFF_DIR)/check

.PHONY: handoff-check handoff-bad $(addprefix handoff-check-,$(HANDOFF_CORNERS))

define view_timing
BUILD_DIR=$(HANDOFF_INPUT) HANDOFF_CORNER=$(1) VIEW_SIDE=$(2) VIEW_SDC=$(3) VIEW_OUT=$(4) \
  VIEW_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$(1).lib VIEW_LEF=$(HANDOFF_DIR)/$(DESIGN).lef VIEW_EXTRA=$(5) \
  $(PNR) -exit scripts/view_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# Every corner is checked, and reported, even when an earlier one misses.
handoff-check:
	@status=0; for corner in $(HANDOFF_CORNERS); do $(MAKE) --no-print-directory handoff-check-$$corner || status=1; done; \
	 exit $$status

$(addprefix handoff-check-,$(HANDOFF_CORNERS)): handoff-check-%: handoff-inputs
	@for file in $(DESIGN).lef $(DESIGN)_$*.lib $(DESIGN)_func_$*.sdc; do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "missing $(HANDOFF_DIR)/$$file: make handoff first"; exit 1; }; \
	done
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/flat_$*.tsv $(VIEW_DIR)/signoff_$*.tsv $(VIEW_DIR)/model_$*.tsv $(VIEW_DIR)/check_$*.*
	$(call view_timing,$*,flat,$(HANDOFF_DIR)/$(DESIGN)_func_$*.sdc,$(VIEW_DIR)/flat_$*)
	$(call view_timing,$*,flat,$(FUNC_SDC),$(VIEW_DIR)/signoff_$*)
	$(call view_timing,$*,model,$(HANDOFF_DIR)/$(DESIGN)_func_$*.sdc,$(VIEW_DIR)/model_$*)
	@tclsh scripts/check_views.tcl $* $(VIEW_TOLERANCE) $(VIEW_DIR)/flat_$*.tsv $(VIEW_DIR)/model_$*.tsv \
	  $(VIEW_DIR)/signoff_$*.tsv $(VIEW_DIR)/check_$*.txt > /dev/null; status=$$?; \
	 grep -E 'MISS|^hand-off|^FAIL|^PASS' $(VIEW_DIR)/check_$*.txt; exit $$status

# BAD INPUTS
# Every check of the views must miss on a bad input, or it proves nothing. The view check is given
# a model that the top derates twice, the LEF check an abstract with a pin on the wrong layer, no M8
# straps on VDD and an M9 blockage, and the pin table a south edge with two bits swapped.
VIEW_BAD := $(VIEW_DIR)/bad

handoff-bad: handoff-inputs
	@rm -rf $(VIEW_BAD)
	@mkdir -p $(VIEW_BAD)
	@test -s $(HANDOFF_DIR)/$(DESIGN).lef || { echo "missing $(HANDOFF_DIR)/$(DESIGN).lef: make handoff first"; exit 1; }
	@sed -f $(HANDOFF_CASES)/lef_bad.sed $(HANDOFF_DIR)/$(DESIGN).lef > $(VIEW_BAD)/$(DESIGN).lef
	@if $(PYTHON) scripts/check_lef.py --def $(HANDOFF_INPUT)/final.def --lef $(VIEW_BAD)/$(DESIGN).lef \
	     > $(VIEW_BAD)/lef.txt; then echo "LEF check passed a bad abstract"; exit 1; fi
	@echo "LEF check misses on $(HANDOFF_CASES)/lef_bad.sed: $$(grep -c '^FAIL' $(VIEW_BAD)/lef.txt) faults"
	@grep '^FAIL' $(VIEW_BAD)/lef.txt | cut -c1-120
	@sed -f $(HANDOFF_CASES)/pins_bad.sed $(HANDOFF_INPUT)/final.def > $(VIEW_BAD)/final.def
	@if $(PYTHON) scripts/pin_table.py --def $(VIEW_BAD)/final.def --out $(VIEW_BAD)/pins.rst --run bad \
	     > $(VIEW_BAD)/pins.txt; then echo "pin table passed a misaligned through bus"; exit 1; fi
	@echo "pin table misses on $(HANDOFF_CASES)/pins_bad.sed: $$(grep '^FAIL' $(VIEW_BAD)/pins.txt | paste -s -d ';' -)"
	@for file in $(DESIGN)_ss.lib $(DESIGN)_func_ss.sdc; do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "missing $(HANDOFF_DIR)/$$file: make handoff first"; exit 1; }; \
	done
	@$(call view_timing,ss,flat,$(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc,$(VIEW_BAD)/flat_ss)
	@$(call view_timing,ss,flat,$(FUNC_SDC),$(VIEW_BAD)/signoff_ss)
	@$(call view_timing,ss,model,$(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc,$(VIEW_BAD)/model_ss)
	@$(call view_timing,ss,model,$(HANDOFF_DIR)/$(DESIGN)_func_ss.sdc,$(VIEW_BAD)/derated_ss,$(HANDOFF_CASES)/derated_twice.sdc)
	@for model in model derated; do \
	  tclsh scripts/check_views.tcl ss $(VIEW_TOLERANCE) $(VIEW_BAD)/flat_ss.tsv $(VIEW_BAD)/$${model}_ss.tsv \
	    $(VIEW_BAD)/signoff_ss.tsv $(VIEW_BAD)/check_$${model}.txt > /dev/null; \
	  grep -q -E '^(PASS|FAIL)' $(VIEW_BAD)/check_$${model}.txt || { echo "view check stopped on $$model"; exit 1; }; \
	done
	@good=$$(grep -c 'MISS$$' $(VIEW_BAD)/check_model.txt); bad=$$(grep -c 'MISS$$' $(VIEW_BAD)/check_derated.txt); \
	 test $$bad -gt $$good || { echo "view check: $$bad misses with the model derated twice, $$good without"; exit 1; }; \
	 echo "view check misses on $(HANDOFF_CASES)/derated_twice.sdc: $$bad ports, against $$good with the model as written"

# INTEGRATION TABLES
# The tables of the integration note are written from the routed database, its hand-off views and
# a sign-off run folder, and committed with the note. INTEGRATION_RUN names the run in every table.
# The measurements and the view check run first, and a table shows their misses rather than
# stopping on them.
SIGNOFF_RUN     ?= $(BUILD)/signoff/$(DESIGN)
TABLE_DIR       := doc/integration
TABLE_MAKE       = $(MAKE) --no-print-directory BUILD_DIR=$(HANDOFF_INPUT) HANDOFF_INPUT=$(HANDOFF_INPUT) \
                   HANDOFF_DIR=$(HANDOFF_DIR) VIEW_DIR=$(VIEW_DIR) MEASURE_DIR=$(MEASURE_DIR)

.PHONY: integration-tables
integration-tables: handoff-inputs
	@test -n "$(INTEGRATION_RUN)" || { echo "set INTEGRATION_RUN to the name of the run"; exit 1; }
	@test -s $(SIGNOFF_RUN)/report.json || { echo "missing $(SIGNOFF_RUN)/report.json: set SIGNOFF_RUN"; exit 1; }
	@$(TABLE_MAKE) handoff
	-@$(TABLE_MAKE) measure-clock measure-hop measure-thru handoff-check
	@mkdir -p $(TABLE_DIR)
	$(PYTHON) scripts/pin_table.py --def $(HANDOFF_INPUT)/final.def --out $(TABLE_DIR)/pins.rst --run $(INTEGRATION_RUN)
	$(PYTHON) scripts/timing_tables.py --measure $(MEASURE_DIR) --views $(VIEW_DIR) --handoff $(HANDOFF_DIR) \
	  --design $(DESIGN) --signoff $(SIGNOFF_RUN) --tolerance $(VIEW_TOLERANCE) --run $(INTEGRATION_RUN) \
	  --out $(TABLE_DIR)
	$(PYTHON) scripts/power_table.py --signoff $(SIGNOFF_RUN) --run $(INTEGRATION_RUN) --out $(TABLE_DIR)/power.rst
	@printf '%s\n\n%s\n' ".. Generated by 'make integration-tables'; do not edit." \
	  ".. |run| replace:: $(INTEGRATION_RUN)" > $(TABLE_DIR)/run.rst
