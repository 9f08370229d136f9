MURPHI_DIR := model/murphi
MURPHI_BUILD := build/model
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc
comma := ,

# name, model, constants (NAME sets false, NAME=VALUE sets a value), expected result (pass, or the error that the variant must report)
MURPHI_RUNS := \
  message:message:none:pass \
  message_one_input:message:RELEASE_PER_INPUT:release_sent_to_a_port_with_no_unreleased_packet \
  message_flow_order:message:MATCH_PER_OUTPUT:deadlock \
  message_dropped_release:message:RELEASE_PER_INPUT,CHECK_RELEASE_PORTS,ZERO_COUNT_IS_ERROR:deadlock \
  message_escape_keeps_pin:message:ESCAPE_MOVES_PIN:pinned_flow_in_flight_on_one_output_only \
  message_hop_release:message:END_TO_END_RELEASE:flow_delivered_out_of_order \
  message_no_pin_wait:message:PIN_FALLBACK:pass \
  message_two_runs:message:RUN_LIMIT=2:escape_head_waits_for_a_release_from_downstream \
  message_two_runs_stuck:message:RUN_LIMIT=2,ESCAPE_WAIT_IS_ERROR:pass \
  message_three_runs:message:RUN_LIMIT=3:pass \
  message_early_release_one_run:message:RUN_LIMIT=1,EARLY_RELEASE=true:escape_head_waits_for_a_release_from_downstream \
  pipeline:pipeline:none:pass \
  pipeline_rc_pin:pipeline:RS_READS_TABLE:head_not_granted_although_its_output_is_free \
  pipeline_no_va_check:pipeline:VA_CHECKS_PIN:pinned_flow_granted_on_one_port_and_VC_only \
  pipeline_host_escape:pipeline:ESCAPE_NUMBER=19:pass \
  pipeline_two_grants:pipeline:LOWER_HEAD_FIRST:pinned_flow_granted_on_one_port_and_VC_only \
  pipeline_unordered_wait:pipeline:ORDERED_WAIT:head_not_granted_although_its_output_is_free \
  pipeline_split_write:pipeline:MERGED_COUNT_WRITE:in-flight_count_equals_grants_minus_releases

# runs past 300 s with four threads, so kept out of model and run with a longer MURPHI_TIMEOUT
MURPHI_LONG_RUNS := \
  message_early_release:message:RUN_LIMIT=2,EARLY_RELEASE=true:pass

MURPHI_NAMES := $(foreach run,$(MURPHI_RUNS),$(word 1,$(subst :, ,$(run))))
MURPHI_LONG_NAMES := $(foreach run,$(MURPHI_LONG_RUNS),$(word 1,$(subst :, ,$(run))))

.PHONY: model model-long $(addprefix model-,$(MURPHI_NAMES) $(MURPHI_LONG_NAMES))

model: $(addprefix model-,$(MURPHI_NAMES))
	@echo "model: all $(words $(MURPHI_NAMES)) runs gave their expected result"

model-long: $(addprefix model-,$(MURPHI_LONG_NAMES))
	@echo "model-long: all $(words $(MURPHI_LONG_NAMES)) runs gave their expected result"

murphi_setting = $(if $(findstring =,$(1)),-e 's/^  $(word 1,$(subst =, ,$(1))): [^;]*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/',-e 's/^  $(1): true;/  $(1): false;/')

# a run fails on a time-out, a crash, an unexpected error or a missing expected one
define murphi_run
model-$(1): $(MURPHI_DIR)/$(2).m
	@mkdir -p $(MURPHI_BUILD)
	sed -e '' $(foreach c,$(filter-out none,$(subst $(comma), ,$(3))),$(call murphi_setting,$(c))) $$< > $(MURPHI_BUILD)/$(1).m
	@for c in $(filter-out none,$(subst $(comma), ,$(3))); do \
	  case $$$$c in *=*) line="$$$${c%%=*}: $$$${c#*=};" ;; *) line="$$$$c: false;" ;; esac; \
	  grep -q "^  $$$$line" $(MURPHI_BUILD)/$(1).m || { echo "$(1): constant $$$$c not found"; exit 1; }; done
	$(RUMUR) --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MURPHI_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then echo "$(1): FAIL, no result within $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$$$states" ]; then echo "$(1): FAIL, no state count in the log (exit $$$$status)"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
	    echo "$(1): FAIL, error found, see $(MURPHI_BUILD)/$(1).log"; exit 1; fi; \
	  echo "$(1): pass, $$$$states, $$$$seconds s"; \
	else \
	  expected="$$$$(echo '$(4)' | tr _ ' ')"; \
	  if [ $$$$status -eq 0 ] || ! grep -q "$$$$expected" $(MURPHI_BUILD)/$(1).log; then \
	    echo "$(1): FAIL, expected \"$$$$expected\", see $(MURPHI_BUILD)/$(1).log"; exit 1; fi; \
	  echo "$(1): reports \"$$$$expected\" as expected, $$$$states, $$$$seconds s"; \
	fi
endef

$(foreach run,$(MURPHI_RUNS) $(MURPHI_LONG_RUNS),$(eval $(call murphi_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))
