# MURPHI MODELS

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_BUILD := build/model

define model_newline


endef

# Each configuration is a model file with some of its constants changed.
MODEL_CONFIGS := link link_steady pipeline pipeline_slots result_ports
model_file_link := link.m
model_edit_link :=
model_file_link_steady := link.m
model_edit_link_steady := -e 's/CORE_RESET: true;/CORE_RESET: false;/'
model_file_pipeline := pipeline.m
model_edit_pipeline :=
model_file_pipeline_slots := pipeline.m
model_edit_pipeline_slots := -e 's/RAW_SLOTS: 4;/RAW_SLOTS: 3;/' -e 's/RESULT_ENTRIES: 3;/RESULT_ENTRIES: 2;/' -e 's/BLOCKS: 4;/BLOCKS: 5;/'
model_file_result_ports := result_ports.m
model_edit_result_ports :=

# Build and run one configuration from the sources in $(1) into the folder
# $(2). The edit must change the file, or the configuration is not the one
# named.
define model_run
	mkdir -p $(2)
	sed $(or $(model_edit_$(3)),-e '') $(1)/$(model_file_$(3)) > $(2)/$(3).m
	$(if $(model_edit_$(3)),! cmp -s $(1)/$(model_file_$(3)) $(2)/$(3).m)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(2)/$(3).c $(2)/$(3).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(2)/$(3) $(2)/$(3).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(2)/$(3) > $(2)/$(3).log 2>&1 || status=$$?; \
	  echo $$status > $(2)/$(3).status
endef

# The first error in a log. A failed liveness property or an unreached cover
# point has no error trace heading of its own.
model_error = { grep -A2 'error trace for the error' $(1) | sed -n 3p; \
	  grep -o 'liveness property "[^"]*" violated' $(1); \
	  grep -o 'cover "[^"]*" not hit' $(1); } | head -1 | sed 's/^[[:space:]]*//'

# One line for each run: states, time and the first error.
define model_summary
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(1)/$(2).log | tail -1); \
	  error=$$($(call model_error,$(1)/$(2).log)); \
	  echo "$(2): exit $$(cat $(1)/$(2).status), $${states:-no count}$${error:+, $$error}"
endef

.PHONY: model
model:
	$(foreach config,$(MODEL_CONFIGS),$(call model_run,model,$(MODEL_BUILD),$(config))$(model_newline))
	@$(foreach config,$(MODEL_CONFIGS),$(call model_summary,$(MODEL_BUILD),$(config));)
	@for config in $(MODEL_CONFIGS); do \
	  if [ "$$(cat $(MODEL_BUILD)/$$config.status)" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$config.log; then \
	    echo "model $$config failed, see $(MODEL_BUILD)/$$config.log"; exit 1; fi; \
	done

# FAULT CASES
# Each patch is a deliberate bug or a rule as the specification words it. Its
# first line names the error that the model must report, and the case fails
# unless one of its runs reports exactly that error.
MODEL_FAULTS := $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model-faults
model-faults:
	@test -n "$(MODEL_FAULTS)" || { echo "no fault cases"; exit 1; }
	$(foreach patch,$(MODEL_FAULTS),$(call model_fault,$(patch),$(MODEL_BUILD)/faults/$(basename $(notdir $(patch))))$(model_newline))
	@for patch in $(MODEL_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  expect=$$(head -1 $$patch | sed -n 's/.*expect "\([^"]*\)".*/\1/p'); \
	  found=no; \
	  for log in $(MODEL_BUILD)/faults/$$name/*.log; do \
	    if grep -q 'error(s) found' $$log && $(call model_error,$$log) | grep -qF "$$expect"; then found=$$log; fi; \
	  done; \
	  if [ -z "$$expect" ] || [ $$found = no ]; then echo "$$name: \"$$expect\" not found"; exit 1; fi; \
	  echo "$$name: found \"$$expect\" in $$found"; \
	done

# Apply one patch to a copy of the models and run the configurations of the
# model that it changes. Cover points are taken out, because a bug can leave
# one unreached and rumur then stops before the liveness check.
define model_fault
	rm -rf $(2)
	mkdir -p $(2)/model
	cp model/link.m model/pipeline.m model/result_ports.m $(2)/model/
	patch -s -d $(2) -p1 < $(1)
	sed -i 's/cover "[^"]*" true;//' $(2)/model/link.m $(2)/model/pipeline.m $(2)/model/result_ports.m
	$(foreach config,$(filter $(word 2,$(subst _, ,$(basename $(notdir $(1)))))%,$(MODEL_CONFIGS)),$(call model_run,$(2)/model,$(2),$(config))$(model_newline))
endef
