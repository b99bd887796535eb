# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models, run outside CI
# ----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_NAMES   := messages pipeline

# rumur options by model
RUMUR_messages := --threads $(MODEL_THREADS)
RUMUR_pipeline := --threads $(MODEL_THREADS) --pack-state off \
                  --deadlock-detection off --set-capacity 268435456

# seeded faults: model and fault number, each run must report an error
MODEL_SEEDED := messages.1 messages.2 pipeline.1 pipeline.2 pipeline.3 pipeline.4 pipeline.5 pipeline.6

.PHONY: model model-seeded model-force
.SECONDARY:

model: $(foreach m,$(MODEL_NAMES),$(MODEL_DIR)/$(m).pass)

model-seeded: $(foreach s,$(MODEL_SEEDED),$(MODEL_DIR)/seeded/$(s).caught)

# ----------------------------------------------------------------------------
# Checker build
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur $(RUMUR_$*) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checker run
# ----------------------------------------------------------------------------

# A run passes only when the checker exits 0 and prints both its verdict and
# the size of the explored space. A time-out or crash leaves no pass file.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker model-force
	@rm -f $@
	timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$*.checker > $(MODEL_DIR)/$*.log 2>&1 || { echo "model $*: FAIL (exit $$?)"; grep -v '^	 thread' $(MODEL_DIR)/$*.log | tail -40; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL (no verdict)"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log > $@ || { echo "model $*: FAIL (no completion report)"; exit 1; }
	@echo "model $*: PASS $$(cat $@ | tr -s ' \t' ' ')"

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Each copy sets SEEDED_FAULT and must fail with an error trace, which shows
# that the checks can fail.
.SECONDEXPANSION:
$(MODEL_DIR)/seeded/%.caught: model/$$(basename $$*).m
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/SEEDED_FAULT *: *0;/SEEDED_FAULT : $(subst .,,$(suffix $*));/' $< > $(@D)/$*.m
	grep -q 'SEEDED_FAULT : $(subst .,,$(suffix $*));' $(@D)/$*.m
	rumur $(RUMUR_$(basename $*)) --output $(@D)/$*.c $(@D)/$*.m
	cc -std=c11 -O2 -mcx16 -o $(@D)/$*.checker $(@D)/$*.c -lpthread
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) ./$(@D)/$*.checker > $(@D)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $(@D)/$*.log; then \
	    grep -E 'Assertion failed|invariant .* failed|deadlock|liveness' $(@D)/$*.log | head -1 > $@; \
	    echo "seeded $*: caught $$(cat $@ | tr -s ' \t' ' ')"; \
	  else \
	    echo "seeded $*: NOT caught (exit $$status)"; exit 1; \
	  fi
