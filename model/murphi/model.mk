# ============================================================================
# model.mk
# Protocol models checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TASKSET ?=
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model

# ----------------------------------------------------------------------------
# One run: model, variant, expected result
# ----------------------------------------------------------------------------
# Variant 0 is the specified protocol and must end with "No error found".
# Every other variant breaks one rule and must fail on the named property,
# so a variant that fails for another reason is reported as well.
define model_run
$(MODEL_BUILD)/$(1)_$(2).result: $(MODEL_DIR)/$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  MUTANT *: \)0;/\1$(2);/' $$< > $(MODEL_BUILD)/$(1)_$(2).m
	grep -q '^  MUTANT *: $(2);' $(MODEL_BUILD)/$(1)_$(2).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	@status=0; \
	$(MODEL_TASKSET) timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) \
	    > $(MODEL_BUILD)/$(1)_$(2).log 2>&1 || status=$$$$?; \
	figures=$$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1)_$(2).log); \
	if [ "$(3)" = pass ]; then \
	    if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1)_$(2).log; then \
	        echo "$(1) $(2) passes as expected: $$$$figures" > $$@; \
	    else \
	        echo "$(1) $(2) FAILS (exit $$$$status), see $(MODEL_BUILD)/$(1)_$(2).log"; exit 1; \
	    fi; \
	else \
	    if [ $$$$status -eq 1 ] && grep -qF "$(3)" $(MODEL_BUILD)/$(1)_$(2).log; then \
	        echo "$(1) $(2) fails as expected on \"$(3)\": $$$$figures" > $$@; \
	    else \
	        echo "$(1) $(2) did not fail on \"$(3)\" (exit $$$$status), see $(MODEL_BUILD)/$(1)_$(2).log"; \
	        exit 1; \
	    fi; \
	fi
	@cat $$@

MODEL_RESULTS += $(MODEL_BUILD)/$(1)_$(2).result
endef

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------
$(eval $(call model_run,messages,0,pass))
$(eval $(call model_run,messages,1,read ends in ERROR without cause))
$(eval $(call model_run,messages,2,read ends in ERROR without cause))
$(eval $(call model_run,messages,3,data taken for another fill))
$(eval $(call model_run,messages,4,data taken for another fill))
$(eval $(call model_run,messages,5,installed lines hold data of the current configuration))
$(eval $(call model_run,messages,6,read served with data of an old configuration))
$(eval $(call model_run,messages,7,abort register rewritten before the PHY side took it))
$(eval $(call model_run,messages,8,every read completes))

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------
$(eval $(call model_run,pipeline,0,pass))
$(eval $(call model_run,pipeline,1,lookup returns another line's data))
$(eval $(call model_run,pipeline,2,two queued fills never share a victim way))
$(eval $(call model_run,pipeline,3,line fetched twice))
$(eval $(call model_run,pipeline,4,stream buffer serves data from before a configuration change))
$(eval $(call model_run,pipeline,5,stream buffer serves data from before a configuration change))

model: $(MODEL_RESULTS)
	@echo "model: $(words $(MODEL_RESULTS)) runs as expected"
