# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
THREADS ?= 4
LIMIT ?= 300
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := arbitration pipeline

.PHONY: all clean $(MODELS)
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(BUILD)/%-verifier: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier, keeping its log
$(MODELS): %: $(BUILD)/%-verifier
	@echo "$@: checking"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@: PASS, $$summary"; \
	else \
	  if [ $$status -eq 124 ]; then echo "$@: over the limit of $(LIMIT) s"; fi; \
	  grep -A 2 "error trace for the error" $(BUILD)/$@.log | tail -n 1; \
	  echo "$@: FAIL (exit $$status), see $(BUILD)/$@.log"; \
	  exit 1; \
	fi

clean:
	rm -f $(foreach m,$(MODELS),$(BUILD)/$(m).c $(BUILD)/$(m)-verifier $(BUILD)/$(m).log)
