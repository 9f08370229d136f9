# 800 MHz timing ECO
# The rounds run in order on a copy of the routed base, in a flow variant of
# their own, and the flow then writes that variant's final report, netlist,
# extraction and GDS from the last round's database as it does for the base.
ECO_BASE    = $(FLOW_WORK)/results/asap7/wenchi_rtr/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/wenchi_rtr/eco
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/wenchi_rtr/eco
ECO_SDC     = $(FLOW_ROOT)/constraints/flow_eco.sdc
ECO_ROUNDS  = round1
ECO_LAST    = $(lastword $(ECO_ROUNDS))
ECO_THREADS ?= $(FLOW_THREADS)

ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=eco FLOW_SDC=$(ECO_SDC) NUM_CORES=$(ECO_THREADS)
# the rounds read the padding, hold margin and router settings of these stages
ECO_COMMON = $(FLOW_ROOT)/flow/eco.mk $(ECO_SDC) $(FLOW_ROOT)/constraints/func_eco.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk place.mk cts.mk route.mk swap_repair.tcl swap_extract.tcl)

.PHONY: eco eco-count eco-count-bad

eco: $(ECO_RESULTS)/6_final.gds

# start
# round0 is the base's final database with its extraction, which the first
# round reads in place of an estimate
$(ECO_RESULTS)/start.inputs: $(ECO_BASE)/6_final.gds FLOW_FORCE
	$(call flow_hash,$(ECO_BASE)/6_final.odb $(wildcard $(ECO_BASE)/6_final.spef))

$(ECO_RESULTS)/round0.odb: $(ECO_RESULTS)/start.inputs
	rm -f $(ECO_RESULTS)/round0.spef
	cp $(ECO_BASE)/6_final.odb $@
	if [ -f $(ECO_BASE)/6_final.spef ]; then cp $(ECO_BASE)/6_final.spef $(ECO_RESULTS)/round0.spef; fi

# rounds
# each round reads the database of the one before it, and its changed
# instances are counted against the base after it
define eco_round
$(ECO_RESULTS)/$(2).inputs: $(ECO_RESULTS)/$(1).odb FLOW_FORCE
	$$(call flow_hash,$(ECO_COMMON) $(FLOW_ROOT)/eco/$(2).tcl $(ECO_RESULTS)/$(1).odb)

$(ECO_RESULTS)/$(2).odb: $(ECO_RESULTS)/$(2).inputs
	rm -f $(ECO_RESULTS)/$(2).odb $(ECO_RESULTS)/$(2).sdc $(ECO_RESULTS)/$(2).spef
	ECO_INPUT=$(ECO_RESULTS)/$(1).odb ECO_SPEF=$(ECO_RESULTS)/$(1).spef ECO_FLOW_DIR=$(FLOW_ROOT)/flow \
	  ECO_OUTPUT=$(ECO_RESULTS)/$(2) ECO_SDC=$(ECO_SDC) \
	  $$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/$(2).tcl RUN_LOG_NAME_STEM=eco_$(2)
	test -s $(ECO_RESULTS)/$(2).odb
	@grep -A3 '^eco $(2) [a-z]*:' $(ECO_LOGS)/eco_$(2).log
	@$(FLOW_PYTHON) $(FLOW_ROOT)/tests/eco_changes.py $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/$(2).odb \
	  > $(ECO_LOGS)/eco_$(2)_changes.log 2>&1 || echo "eco: $(2) misses a target"
	@grep -E '^(figure|PASS|MISS)' $(ECO_LOGS)/eco_$(2)_changes.log
endef

$(foreach index,$(shell seq $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(word $(index),round0 $(ECO_ROUNDS)),$(word $(index),$(ECO_ROUNDS)))))

# final report and GDS
$(ECO_RESULTS)/final.inputs: $(ECO_RESULTS)/$(ECO_LAST).odb FLOW_FORCE
	$(call flow_hash,$(FLOW_FINAL_INPUTS) $(ECO_RESULTS)/$(ECO_LAST).odb)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/final.inputs
	rm -f $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_RESULTS)/$(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/$(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/$(ECO_LAST).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# changed instances and SLVT share of the ECO database against the base
# these read the databases as they stand and never start the flow
eco-count:
	$(FLOW_ROOT)/tests/listed.sh eco_changes $(FLOW_PYTHON) $(FLOW_ROOT)/tests/eco_changes.py \
	  $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_final.odb

# two cells moved and a buffer added in 40, and 15 of 40 cells in SLVT, must each fail
define eco_caught
	@mkdir -p $(ECO_LOGS)
	@if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): the bad case passed"; exit 1; \
	elif grep -q '$(3)' $(ECO_LOGS)/$(1).log; then echo "$(1): the bad case was caught"; \
	else echo "$(1): the bad case failed for another reason, see $(ECO_LOGS)/$(1).log"; exit 1; fi
endef

eco-count-bad:
	$(call eco_caught,eco_count_bad,$(FLOW_PYTHON) $(FLOW_ROOT)/tests/eco_changes.py \
	  $(FLOW_ROOT)/tests/cases/eco_base.def $(FLOW_ROOT)/tests/cases/eco_over_limit.def,^MISS  changes:)
	$(call eco_caught,eco_slvt_bad,$(FLOW_PYTHON) $(FLOW_ROOT)/tests/eco_changes.py \
	  $(FLOW_ROOT)/tests/cases/eco_base.def $(FLOW_ROOT)/tests/cases/eco_slvt_heavy.def,^MISS  SLVT:)
