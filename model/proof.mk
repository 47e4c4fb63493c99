PROOF_BUILD  := $(BUILD)/proof
PROOF_SRC    := $(PROOF_BUILD)/src
PROOF_SBY    := model/walker_mutant29.sby
SBY          ?= sby
PROOF_TIME   := 300
PROOF_JOBS   := 2

.PHONY: proof-mutant29 proof-mutant29-bad

# WALKER COPIES
# The hop timing property is SVA, which the formal front end does not read, so it is cut from
# every copy. The copies differ from it in exactly the module name and line 89.
PROOF_LOAD_TAIL := ^\(  assign entry_load\[1\]   = return_valid\) && !return_retry;$$
PROOF_RENAME    := s/^module rfr_walker$$/module rfr_walker_mutant/

$(PROOF_SRC)/rfr_walker.sv: rtl/rfr_walker.sv model/proof.mk
	mkdir -p $(@D)
	sed '/^  \/\/ HOP TIMING$$/,/^  assert property (hop_six_edges);$$/d' $< > $@
	! grep -n 'property' $@
	test $$(diff $< $@ | grep -c '^<') -eq 12

$(PROOF_SRC)/rfr_walker_mutant29.sv: $(PROOF_SRC)/rfr_walker.sv model/proof.mk
	sed -e 's/$(PROOF_LOAD_TAIL)/\1;/' -e '$(PROOF_RENAME)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2
	grep -qx '  assign entry_load\[1\]   = return_valid;' $@

# Tail loaded on a retry in place of a push, which loses the second frame of a full queue.
$(PROOF_SRC)/rfr_walker_bad.sv: $(PROOF_SRC)/rfr_walker.sv model/proof.mk
	sed -e 's/$(PROOF_LOAD_TAIL)/\1 \&\& return_retry;/' -e '$(PROOF_RENAME)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2
	grep -qx '  assign entry_load\[1\]   = return_valid && return_retry;' $@

# PROOFS
# The prover runs from the top folder and finds the walker copies through PROOF_SRC. It leaves a
# file named after the result in each task folder. The reach task shows that a retry meets a
# queued frame and that the mutant's tail then differs, so the proof is not vacuous.
proof-mutant29: $(PROOF_SRC)/rfr_walker.sv $(PROOF_SRC)/rfr_walker_mutant29.sv
	PROOF_SRC=$(PROOF_SRC) timeout $(PROOF_TIME) $(SBY) -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/walker $(PROOF_SBY) mutant29 reach
	test -f $(PROOF_BUILD)/walker_mutant29/PASS
	test -f $(PROOF_BUILD)/walker_reach/PASS
	grep -h 'successful proof\|reached cover' $(PROOF_BUILD)/walker_mutant29/logfile.txt $(PROOF_BUILD)/walker_reach/logfile.txt

# The same proof on a walker that differs must fail with a trace in which an output differs.
proof-mutant29-bad: $(PROOF_SRC)/rfr_walker.sv $(PROOF_SRC)/rfr_walker_bad.sv
	! PROOF_SRC=$(PROOF_SRC) timeout $(PROOF_TIME) $(SBY) -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/walker $(PROOF_SBY) bad
	test -f $(PROOF_BUILD)/walker_bad/FAIL
	ls $(PROOF_BUILD)/walker_bad/engine_0/trace*.vcd
	grep '_equal at ' $(PROOF_BUILD)/walker_bad/FAIL
