MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODELS      := lifecycle stab_pipe stab_eco1
RUMUR       ?= rumur
MODEL_CC    ?= cc

# The lifecycle model ends drained and has no move left, the pipeline models restart instead.
DEADLOCK_lifecycle := stuck
DEADLOCK_stab_pipe := stuttering
DEADLOCK_stab_eco1 := stuttering

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tools:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 4 --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits nonzero on an error, and the grep fails a run that stops short.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  timeout 300 $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; \
	  status=$$?; \
	  tail -n 4 $(MODEL_BUILD)/$$m.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    echo "model $$m failed, see $(MODEL_BUILD)/$$m.log"; exit 1; \
	  fi; \
	done
