# -----------------------------------------------------------------------------
# Makefile : Murphi models of the hit-image ring
# -----------------------------------------------------------------------------
SHELL  := /bin/bash
BUILD  ?= ../../build/murphi
RUMUR  ?= rumur
CC     ?= cc
CFLAGS := -O2 -mcx16
LIMIT  := 300

# The message model runs twice: ring traffic alone, then both FIFOs alone.
FIFOS_EDIT := -e 's/^  WITH_RING   : true;/  WITH_RING   : false;/' \
              -e 's/^  WITH_CFG    : false;/  WITH_CFG    : true;/' \
              -e 's/^  WITH_TRACKS : false;/  WITH_TRACKS : true;/'

# $(1) run name, $(2) model source, $(3) rumur options
# A run passes only on a verifier that ends with "No error found" in time.
define run
	@mkdir -p $(BUILD)
	$(RUMUR) --threads 1 $(3) --output $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$(1): exit $$status, $$((end - start)) s, $$(grep -E '^\s+[0-9]+ states,' $(BUILD)/$(1).log)"; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log
endef

# $(1) run name, $(2) model source, $(3) constant to set, $(4) rumur options
# A seeded fault passes only when the verifier prints an error trace.
define seed
	@mkdir -p $(BUILD)
	sed -e 's/^  $(3) *: false;/  $(3) : true;/' $(2) > $(BUILD)/$(1).m
	@grep -q '^  $(3) : true;' $(BUILD)/$(1).m
	$(RUMUR) --threads 1 $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	if grep -q 'The following is the error trace' $(BUILD)/$(1).log; then \
	  echo "$(1): caught, $$(grep -m1 -E 'Assertion failed|deadlock|read of undefined|Invariant' $(BUILD)/$(1).log | sed 's/^\s*//')"; \
	else \
	  echo "$(1): not caught"; exit 1; \
	fi
endef

.PHONY: all messages pipeline seeds
all: messages pipeline

messages:
	$(call run,messages_ring,ring_messages.m,)
	@mkdir -p $(BUILD)
	sed $(FIFOS_EDIT) ring_messages.m > $(BUILD)/messages_fifos.m
	$(call run,messages_fifos,$(BUILD)/messages_fifos.m,)

pipeline:
	$(call run,pipeline,ring_pipeline.m,--deadlock-detection off)

seeds:
	$(call seed,seed_binary_release,ring_messages.m,SEED_BINARY_RELEASE,)
	$(call seed,seed_no_route,ring_messages.m,SEED_NO_ROUTE,)
	$(call seed,seed_short_reset,ring_messages.m,SEED_SHORT_RESET,)
	sed $(FIFOS_EDIT) ring_messages.m > $(BUILD)/messages_fifos.m
	$(call seed,seed_no_hold,$(BUILD)/messages_fifos.m,SEED_NO_HOLD,)
	$(call seed,seed_no_priority,ring_pipeline.m,SEED_NO_PRIORITY,--deadlock-detection off)
	$(call seed,seed_early_done,ring_pipeline.m,SEED_EARLY_DONE,--deadlock-detection off)
