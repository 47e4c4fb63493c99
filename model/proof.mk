PROOF_BUILD  := $(BUILD)/proof
PROOF_SRC    := $(PROOF_BUILD)/src
PROOF_SBY    := model/walker_mutant29.sby
SBY          ?= sby
PROOF_TIME   := 300
PROOF_JOBS   := 2

.PHONY: proof-mutant29 proof-mutant29-bad proof-mutant107 proof-mutant107-bad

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

# PACKET MAP COPIES
# Every copy lacks the slot-state flops, whose outputs the proof leaves free and equal. Mutant 107
# then loads the read select on every access; the bad copy loads it on writes alone, so that a
# read's entry comes from the macro of the last write.
PROOF_PMAP_SBY    := model/pmap_mutant107.sby
PROOF_SLOTS       := /^  \/\/ SLOT STATES$$/,/^  assign chk_state  = /d
PROOF_READ_SELECT := ^\(    end else if (acc_valid & \)~acc_write) begin$$
PROOF_PMAP_RENAME := s/^module rfr_pmap$$/module rfr_pmap_mutant/

$(PROOF_SRC)/rfr_pmap_cut.sv: rtl/rfr_pmap.sv model/proof.mk
	mkdir -p $(@D)
	sed '$(PROOF_SLOTS)' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 22
	! grep -n 'slot_state\b' $@

$(PROOF_SRC)/rfr_pmap_mutant107.sv: $(PROOF_SRC)/rfr_pmap_cut.sv model/proof.mk
	sed -e "s/$(PROOF_READ_SELECT)/\1~1'b0) begin/" -e '$(PROOF_PMAP_RENAME)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2
	grep -qx "    end else if (acc_valid & ~1'b0) begin" $@

$(PROOF_SRC)/rfr_pmap_bad.sv: $(PROOF_SRC)/rfr_pmap_cut.sv model/proof.mk
	sed -e 's/$(PROOF_READ_SELECT)/\1acc_write) begin/' -e '$(PROOF_PMAP_RENAME)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2
	grep -qx '    end else if (acc_valid & acc_write) begin' $@

# The event pipeline and the packet map of both copies, with the memories cut out. The reach task
# shows the read selects coming apart and a job decided after that.
proof-mutant107: $(PROOF_SRC)/rfr_pmap_cut.sv $(PROOF_SRC)/rfr_pmap_mutant107.sv
	PROOF_SRC=$(PROOF_SRC) timeout $(PROOF_TIME) $(SBY) -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/pmap $(PROOF_PMAP_SBY) mutant107 reach
	test -f $(PROOF_BUILD)/pmap_mutant107/PASS
	test -f $(PROOF_BUILD)/pmap_reach/PASS
	grep -h 'successful proof\|reached cover' $(PROOF_BUILD)/pmap_mutant107/logfile.txt $(PROOF_BUILD)/pmap_reach/logfile.txt

# The same proof on a packet map that differs must fail with a trace in which an output differs.
proof-mutant107-bad: $(PROOF_SRC)/rfr_pmap_cut.sv $(PROOF_SRC)/rfr_pmap_bad.sv
	! PROOF_SRC=$(PROOF_SRC) timeout $(PROOF_TIME) $(SBY) -f -j $(PROOF_JOBS) --prefix $(PROOF_BUILD)/pmap $(PROOF_PMAP_SBY) bad
	test -f $(PROOF_BUILD)/pmap_bad/FAIL
	ls $(PROOF_BUILD)/pmap_bad/engine_0/trace*.vcd
	grep '_equal at ' $(PROOF_BUILD)/pmap_bad/FAIL
