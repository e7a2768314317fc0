# Model checking of the lookup protocol

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := sru_messages sru_pipeline
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name: checking"; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name.log \
	      | sed "s/^[[:space:]]*/model $$name: /"; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# Generate the verifier and compile it without host-specific tuning
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
