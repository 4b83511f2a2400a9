# Protocol models

MODEL_SOURCE ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := retry_messages tx_pipeline

# Each planted fault must make its model fail: model:CONSTANT=VALUE[,CONSTANT=VALUE]
MODEL_FAULTS := \
  retry_messages:FAULT=1 \
  retry_messages:FAULT=2,LINK_FAULTS=0,RX_RESETS=0 \
  retry_messages:HOLD_ACKS=false \
  retry_messages:HOLD_ACKS=false,IGNORE_UNDERFLOW=true,LINK_FAULTS=0,RX_RESETS=0 \
  retry_messages:RETRY_TIMER=false,LINK_FAULTS=0 \
  retry_messages:RETRY_TIMER=false,RX_RESETS=0 \
  tx_pipeline:FAULT=1 \
  tx_pipeline:FAULT=2 \
  tx_pipeline:FAULT=3 \
  tx_pipeline:FAULT=4 \
  tx_pipeline:FAULT=5 \
  tx_pipeline:FAULT=6 \
  tx_pipeline:FAULT=7 \
  tx_pipeline:FAULT=8 \
  tx_pipeline:FAULT=9

.PHONY: model model-faults
.PRECIOUS: $(MODELS:%=$(MODEL_BUILD)/%)

model: $(MODELS:%=$(MODEL_BUILD)/%.log)
	@grep -h -e "states, .* rules fired" $^

$(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A run passes only when the verifier exits 0 within the limit and says so.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 \
	  || { echo "model: $* FAILED, see $@.part"; grep -m 3 -e "error" -e "violated" -e "Assertion" $@.part; exit 1; }
	@grep -q "No error found" $@.part || { echo "model: $* gave no result"; exit 1; }
	@mv $@.part $@
	@echo "model: $* passed"

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@passed=0; failed=0; \
	for run in $(MODEL_FAULTS); do \
	  name=$${run%%:*}; settings=$${run#*:}; \
	  tag=$$name-$$(echo $$settings | tr ',=' '-_'); \
	  cp $(MODEL_SOURCE)/$$name.m $(MODEL_BUILD)/faults/$$tag.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    sed -E -i "s/^(  $${setting%%=*}:) [^;]*;/\1 $${setting#*=};/" $(MODEL_BUILD)/faults/$$tag.m; \
	  done; \
	  echo "model: planting $$settings in $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_BUILD)/faults/$$tag.c $(MODEL_BUILD)/faults/$$tag.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$$tag $(MODEL_BUILD)/faults/$$tag.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$$tag > $(MODEL_BUILD)/faults/$$tag.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "error(s) found" $(MODEL_BUILD)/faults/$$tag.log; then \
	    echo "model: caught: $$(grep -m 1 -e 'Assertion failed' -e 'violated' -e 'll_tx_ack' $(MODEL_BUILD)/faults/$$tag.log | sed 's/^[[:space:]]*//')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "model: NOT caught, see $(MODEL_BUILD)/faults/$$tag.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
