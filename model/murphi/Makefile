# ===========================================================================
# Makefile  Murphi models of the ordering protocol
# ===========================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(abspath $(MODEL_DIR)/../../build/model)
RUMUR     ?= rumur
CC        ?= cc
THREADS   ?= 4
LIMIT     ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS      := -O2 -mcx16
LDLIBS      := -lpthread

MODELS := slot_protocol pipeline

# ---------------------------------------------------------------------------
# Models as specified, each must report no error
# ---------------------------------------------------------------------------

.PHONY: model model-variants $(MODELS)

model: $(MODELS)

$(MODELS): %: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $(BUILD)/$@.c
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || true
	grep -q "No error found" $(BUILD)/$@.log || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -A1 "states," $(BUILD)/$@.log | head -1

# ---------------------------------------------------------------------------
# Variants that break one rule, each must report an error
# ---------------------------------------------------------------------------

# Each entry is name:model:constant, the constant being flipped to its
# other boolean value.
VARIANTS := \
  done_from_closed:pipeline:DONE_IDLE_CLOSED \
  done_unregistered:pipeline:DONE_REGISTERED+DONE_COUNTS_ISSUE

model-variants: | $(BUILD)
	@for entry in $(VARIANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; base=$${rest%%:*}; flags=$${rest#*:}; \
	  cp $(MODEL_DIR)/$$base.m $(BUILD)/$$name.m; \
	  for flag in $$(echo $$flags | tr + ' '); do \
	    sed -i -e "s/^\(  $$flag *: \)true;/\1TRUE_WAS;/" \
	           -e "s/^\(  $$flag *: \)false;/\1true;/" \
	           -e "s/^\(  $$flag *: \)TRUE_WAS;/\1false;/" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$$name.m --output $(BUILD)/$$name.c > /dev/null || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c $(LDLIBS) || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "error trace" $(BUILD)/$$name.log; then \
	    echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^\s*//')"; \
	  else \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@
