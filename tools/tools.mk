# TOOL COMMANDS
SYNTH_THREADS := 8
PNR_THREADS := 4
SIM_THREADS := 4
EQUIV_THREADS := 4

SYNTH := gatesyn
PNR := laypnr -threads $(PNR_THREADS) -no_splash
SIM := poppy
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV := eqcheck

# Versions are stamped into every stage, so a new tool reruns it.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Slow views of the cells that the layout may hold, listed by synthesis
LAYOUT_LIBRARIES := $(SYNTH_DIR)/layout_libraries.txt
