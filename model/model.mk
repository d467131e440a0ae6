# Protocol and pipeline models

MODEL_BUILD := build/model
MODEL_SECONDS := 300
MODEL_THREADS := 8
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Check one model: name, source, sed edits of its constants, and either pass
# or the message that must end the run. A failed run is noted and the rest go on.
define model_check
	@name=$(1); expect='$(4)'; log=$(MODEL_BUILD)/$$name.log; \
	echo "model: $$name"; \
	sed '$(3)' $(2) > $(MODEL_BUILD)/$$name.m && \
	rumur --quiet --pack-state off --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m && \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { \
	  echo "model: $$name FAIL, no verifier built"; echo $$name >> $(MODEL_BUILD)/failed; exit 0; }; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $$name FAIL, time-out after $(MODEL_SECONDS) s"; echo $$name >> $(MODEL_BUILD)/failed; \
	elif [ "$$expect" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: $$name pass, $$states in $$seconds s"; \
	  else \
	    echo "model: $$name FAIL, see $$log"; echo $$name >> $(MODEL_BUILD)/failed; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q "$$expect" $$log; then \
	  echo "model: $$name fails as it must ($$expect), $$seconds s"; \
	else \
	  echo "model: $$name FAIL, the known counterexample was not found"; echo $$name >> $(MODEL_BUILD)/failed; \
	fi
endef

.PHONY: model model-l1 model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: installing rumur"; \
	  apt-get update -q >/dev/null; \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur >/dev/null; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: FAIL, rumur is not available"; exit 1; }

# the L1 protocol model and its settings that must fail
define model_l1_checks
	$(call model_check,l1_protocol,model/l1_protocol.m,,pass)
	$(call model_check,l1_original_scheme,model/l1_protocol.m,s/ORIGINAL_SCHEME : 0/ORIGINAL_SCHEME : 1/,acknowledgement matches no open write)
	$(call model_check,l1_refill_before_ack,model/l1_protocol.m,s/REFILL_WAITS_FOR_ACKS : 1/REFILL_WAITS_FOR_ACKS : 0/,refill data is not the last written)
	$(call model_check,l1_warm_reset_31,model/l1_protocol.m,s/WARM_MAX_CYCLES : 30/WARM_MAX_CYCLES : 31/,outstanding count matches the L1)
	$(call model_check,l1_cold_reset_32,model/l1_protocol.m,s/COLD_MIN_CYCLES : 33/COLD_MIN_CYCLES : 32/,outstanding count matches the L1)
	$(call model_check,l1_takes_withdrawn,model/l1_protocol.m,s/L1_TAKES_WITHDRAWN : 0/L1_TAKES_WITHDRAWN : 1/,outstanding count matches the L1)
endef

define model_verdict
	@if [ -f $(MODEL_BUILD)/failed ]; then echo "model: FAIL: $$(tr '\n' ' ' < $(MODEL_BUILD)/failed)"; exit 1; fi
	@echo "model: every model gives its expected result"
endef

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
	$(model_l1_checks)
	$(call model_check,slice_collide,model/slice_pipeline.m,,pass)
	$(call model_check,slice_spill,model/slice_pipeline.m,s/DEPTH_0 : 6;/DEPTH_0 : 10;/;s/DEPTH_1 : 6;/DEPTH_1 : 2;/,pass)
	$(call model_check,slice_plan_stall_1,model/slice_pipeline.m,s/FORCED_DRAIN : 1;/FORCED_DRAIN : 0;/,write buffer overwritten before it drained)
	$(model_verdict)

# the L1 models alone, in seconds
model-l1: model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
	$(model_l1_checks)
	$(model_verdict)
