# HAND-OFF VIEWS
# The routed database is only checked for, never named as a prerequisite, so that building the
# views never starts a stage of the layout. HANDOFF_INPUT can point at a copy of the finished files.
HANDOFF_INPUT   ?= $(BUILD_DIR)
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_FILES   := final.odb final.def final.v final.spef final.gds
VIEWS_SDC       := $(HANDOFF_DIR)/$(DESIGN)_views.sdc

.PHONY: handoff handoff-inputs handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
        $(addprefix handoff-lib-,$(HANDOFF_CORNERS))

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

handoff-netlist: handoff-inputs
	cp $(HANDOFF_INPUT)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	@grep -q '^module $(DESIGN) ' $(HANDOFF_DIR)/$(DESIGN).v || { echo "netlist: no module $(DESIGN)"; exit 1; }
	@echo "netlist: module $(DESIGN) found"

# The kit's extraction rules hold one set of wire parasitics, so the one extraction serves every
# corner. The corner names are links to it.
handoff-spef: handoff-inputs
	cp $(HANDOFF_INPUT)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	@grep -q '^\*DESIGN "$(DESIGN)"' $(HANDOFF_DIR)/$(DESIGN).spef || { echo "SPEF: not of $(DESIGN)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do ln -sf $(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	@echo "SPEF: $$(grep -c '^\*D_NET' $(HANDOFF_DIR)/$(DESIGN).spef) nets"

# SDC
# The views are written without set_driving_cell. The timing model would otherwise count the
# driver of the clock port into every arc, and the top would read hold about 25 ps too kindly.
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@
	@removed=$$(grep -c '^[[:space:]]*set_driving_cell\b' $<); \
	 test $$removed -gt 0 && ! grep -q set_driving_cell $@ && \
	 test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq $$removed || { echo "views SDC: bad edit"; rm -f $@; exit 1; }

handoff-sdc: $(VIEWS_SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
	@for file in func shift views; do test -s $(HANDOFF_DIR)/$(DESIGN)_$$file.sdc || exit 1; done
	@echo "SDC: func, shift and views"

# LEF
handoff-lef: handoff-inputs
	BUILD_DIR=$(HANDOFF_INPUT) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  $(PNR) -exit $(LIB)/handoff_lef.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	@$(PYTHON) scripts/check_lef.py --def $(HANDOFF_INPUT)/final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef

# LIBERTY
# Each corner is written in a session of its own. With several corners loaded every model gets
# the slow clock-to-output, which hides hold misses at the top.
handoff-lib: $(addprefix handoff-lib-,$(HANDOFF_CORNERS))

$(addprefix handoff-lib-,$(HANDOFF_CORNERS)): handoff-lib-%: handoff-inputs $(VIEWS_SDC)
	BUILD_DIR=$(HANDOFF_INPUT) SDC_FILE=$(VIEWS_SDC) HANDOFF_CORNER=$* HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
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
