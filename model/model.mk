# Protocol models

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
RUMUR ?= rumur

# hazard_slot has one held slot, so that a head can wait for a free one.
# hazard_flush adds rst_link_n and its FLUSH handshake, and port resets of
# aborted tags, with two tags.
MODEL_RUNS := link hazard hazard_slot hazard_flush

.PHONY: model model-clean
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.run)
	@echo "model: $(words $(MODEL_RUNS)) runs passed"

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

# Derive the variants and check that each edit took
$(MODEL_BUILD)/hazard_slot.m: $(MODEL_DIR)hazard.m | $(MODEL_BUILD)
	sed 's/^  SLOTS: 4;$$/  SLOTS: 1;/' $< > $@
	grep -q '^  SLOTS: 1;$$' $@

$(MODEL_BUILD)/hazard_flush.m: $(MODEL_DIR)hazard.m | $(MODEL_BUILD)
	sed -e 's/^  TAGS: 3;$$/  TAGS: 2;/' -e 's/^  LINK_RESET: false;$$/  LINK_RESET: true;/' \
	  -e 's/^  PORT_RESET: false;$$/  PORT_RESET: true;/' $< > $@
	grep -q '^  TAGS: 2;$$' $@
	grep -q '^  LINK_RESET: true;$$' $@
	grep -q '^  PORT_RESET: true;$$' $@

# Generate each verifier and compile it
$(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier. A run passes only on exit status 0 with its summary;
# an error, a deadlock, a missed cover or a time-out fails.
$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.verifier model-force
	@echo "model: checking $*"
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 'error trace for\|not hit' $(MODEL_BUILD)/$*.log | head -n 20; \
	  echo "model: $*: FAIL (exit status $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $*: pass" | tee $@

# Run one at a time, because each verifier takes MODEL_THREADS threads
$(MODEL_BUILD)/hazard.run: | $(MODEL_BUILD)/link.run
$(MODEL_BUILD)/hazard_slot.run: | $(MODEL_BUILD)/hazard.run
$(MODEL_BUILD)/hazard_flush.run: | $(MODEL_BUILD)/hazard_slot.run

.PHONY: model-force
model-force:

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.m
