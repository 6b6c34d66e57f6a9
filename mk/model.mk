# ===========================================================================
# model.mk  Murphi model checks of ordering and pipeline
# ===========================================================================

MODEL_SOURCE  := formal/murphi
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_FLAGS   := --threads 2 --deadlock-detection stuck --pack-state off \
                 --set-capacity 2147483648 --counterexample-trace full

.PHONY: model model-tokens model-rmw model-tool

# ---- One run ---------------------------------------------------------------

# $(1) run name, $(2) model, $(3) pass or the word that starts the expected
# error, $(4) constant overrides NAME=VALUE. An override that matches no
# constant stops the run, so a misspelt one cannot check the base model.
define model_check
	@echo "model $(1)"
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(4); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name  *: " $(MODEL_BUILD)/$(1).m \
	    || { echo "$(1): no constant $$name in $(2).m"; exit 1; }; \
	  sed -i "s/^\(  $$name  *: \).*;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log); \
	found=$$(sed -n '/error trace for the error/{n;n;p;q}' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	printf '%-32s %-10s %10s %5s s  %s\n' $(1) $(3) "$$states" $$seconds "$$found" >> $(MODEL_BUILD)/summary.txt; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ "$(3)" = pass ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	    || { echo "$(1): FAIL $$found (see $(MODEL_BUILD)/$(1).log)"; exit 1; }; \
	else \
	  [ $$status -ne 0 ] && echo "$$found" | grep -q '$(3)' \
	    || { echo "$(1): expected an error starting '$(3)', got '$$found'"; exit 1; }; \
	fi; \
	echo "$(1): $(3) ($$states states, $$seconds s)"
endef

# ---- Ordering tokens -------------------------------------------------------

# Runs expecting an error show each check failing on a broken rule and replay
# the counterexamples kept in formal/murphi/counterexamples.
define model_tokens_runs
	$(call model_check,tokens,hxm_tokens,pass,)
	$(call model_check,tokens_cross,hxm_tokens,pass,CROSS_TRAFFIC=true)
	$(call model_check,tokens_bad_address,hxm_tokens,pass,FAULT_ADDRESS=true STRICT_STEP=true)
	$(call model_check,tokens_recovery,hxm_tokens,pass,FAULT_ADDRESS=true FAULT_SEGMENT=true FAULT_DEST=true FORCE_BUDGET=1)
	$(call model_check,tokens_no_hold,hxm_tokens,ownership,HOLD=false)
	$(call model_check,tokens_no_core_rule,hxm_tokens,deadlock,CORE_RULE=false)
	$(call model_check,tokens_no_output_rule,hxm_tokens,deadlock,OUTPUT_RULE=false)
	$(call model_check,tokens_wrong_segment_stuck,hxm_tokens,deadlock,FAULT_SEGMENT=true)
	$(call model_check,tokens_wrong_segment_step,hxm_tokens,step,FAULT_SEGMENT=true STRICT_STEP=true)
	$(call model_check,tokens_wrong_dest_step,hxm_tokens,step,FAULT_DEST=true STRICT_STEP=true TILES=3)
	$(call model_check,tokens_early_force,hxm_tokens,step,FAULT_ADDRESS=true FORCE_BUDGET=1 FORCE_STUCK=false STRICT_STEP=true)
endef

# ---- Read-modify-write pipeline --------------------------------------------

define model_rmw_runs
	$(call model_check,rmw,hxm_rmw,pass,ENTRIES=2)
	$(call model_check,rmw_three,hxm_rmw,pass,ENTRIES=3 UNIT_AMOUNT=true PROGRESS=false)
	$(call model_check,rmw_stalls,hxm_rmw,pass,ENTRIES=4 DATA=false)
	$(call model_check,rmw_bounds,hxm_rmw,pass,ENTRIES=3 DATA=false MAX_STALLS=1 MAX_DRAIN_WAIT=2)
	$(call model_check,rmw_stall_bound,hxm_rmw,progress,ENTRIES=3 DATA=false MAX_STALLS=0)
	$(call model_check,rmw_drain_wait_bound,hxm_rmw,progress,ENTRIES=3 DATA=false MAX_DRAIN_WAIT=1)
	$(call model_check,rmw_bank_pairs,hxm_rmw,pass,ENTRIES=6 DATA=false DRAINS=false PATTERN=2)
	$(call model_check,rmw_entry_pairs,hxm_rmw,pass,ENTRIES=6 DATA=false DRAINS=false PATTERN=3)
	$(call model_check,rmw_unbuffered_bank_pairs,hxm_rmw,pattern,ENTRIES=6 DATA=false DRAINS=false PATTERN=2 BUFFERS=false)
	$(call model_check,rmw_unbuffered_entry_pairs,hxm_rmw,pattern,ENTRIES=6 DATA=false DRAINS=false PATTERN=3 BUFFERS=false)
	$(call model_check,rmw_no_forward,hxm_rmw,data,ENTRIES=2 FORWARD=false)
	$(call model_check,rmw_early_bypass,hxm_rmw,data,ENTRIES=2 BYPASS_STAGE=1)
	$(call model_check,rmw_late_flag,hxm_rmw,data,ENTRIES=2 FLAG_STAGE=3)
	$(call model_check,rmw_drain_no_forward,hxm_rmw,data,ENTRIES=2 DRAIN_FORWARD=false)
	$(call model_check,rmw_no_drain_guard,hxm_rmw,data,ENTRIES=2 DRAIN_GUARD=false)
	$(call model_check,rmw_drain_any_port,hxm_rmw,port,ENTRIES=3 DATA=false DRAIN_PORT=false)
	$(call model_check,rmw_no_urgent,hxm_rmw,progress,ENTRIES=2 DRAIN_URGENT=false)
endef

# ---- Targets ---------------------------------------------------------------

# Runs are sequential, so the two verifier threads are the only load.
model: model-tool
	$(model_tokens_runs)
	$(model_rmw_runs)
	@cat $(MODEL_BUILD)/summary.txt

model-tokens: model-tool
	$(model_tokens_runs)

model-rmw: model-tool
	$(model_rmw_runs)

model-tool:
	@command -v $(RUMUR) > /dev/null \
	  || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
