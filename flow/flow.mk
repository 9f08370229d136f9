FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/wenchi_rtr/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/wenchi_rtr/$(FLOW_VARIANT)
FLOW_THREADS ?= 8
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/flow.sdc
FLOW_JSON    ?= $(FLOW_ROOT)/design.json
FLOW_PYTHON  ?= python3

# the platform overwrites DONT_USE_CELLS, so the list goes on the command
# line; DFFHQx4 is barred because it has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the stage targets named together must run in order, also under make -j
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  FLOW_SDC=$(FLOW_SDC) DESIGN_JSON=$(FLOW_JSON) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ORFS_ARGS) \
  $(if $(FLOW_TOP_PARAMS),VERILOG_TOP_PARAMS='$(FLOW_TOP_PARAMS)')

FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_JSON) 2>/dev/null))
FLOW_COMMON = $(FLOW_ROOT)/flow/config.mk $(FLOW_SDC) \
  $(wildcard $(dir $(FLOW_SDC))func.sdc)
FLOW_SYNTH_INPUTS = $(FLOW_ROOT)/flow/synth.mk $(FLOW_JSON) $(FLOW_RTL)
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.mk floorplan.py floorplan_step.tcl \
  pre_floorplan.tcl post_floorplan.tcl pdn.tcl post_pdn.tcl) $(wildcard $(FLOW_ROOT)/flow/scan_swap.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,place.mk post_global_place_skip_io.tcl \
  global_connect.tcl) \
  $(wildcard $(FLOW_ROOT)/flow/scan_stitch.tcl)

# each stage keeps a hash of its inputs' content, and of the settings that this
# file passes, beside its database, named so that the ORFS clean targets leave
# it; the hash file is rewritten only when the content changes, so a changed
# input redoes the stage and a touched one does not
define flow_hash
	@mkdir -p $(dir $@)
	@{ cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(sort $(1))); \
	  echo '$(FLOW_DONT_USE) $(FLOW_ORFS_ARGS) $(FLOW_TOP_PARAMS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place place-report ci-place check-floorplan check-floorplan-bad flow-image FLOW_FORCE
.PHONY: floorplan-dest32 check-floorplan-dest32
FLOW_FORCE:

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# synthesis
# ORFS copies the SDC into its results folder, where flow.sdc would not find
# func.sdc beside it, so the flow gets a file that sources it by path
$(FLOW_RESULTS)/synth.inputs: FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_SYNTH_INPUTS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/synth.inputs
	echo 'source $(FLOW_SDC)' > $(FLOW_RESULTS)/flow_entry.sdc
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# cells of each unit from one hierarchical synthesis with the flow's settings
.PHONY: unit-cells
unit-cells:
	FLOW_HOME=$(FLOW_HOME) $(FLOW_PYTHON) $(FLOW_ROOT)/flow/unit_cells.py --mapped --dont-use '$(FLOW_DONT_USE)'

# floorplan
$(FLOW_RESULTS)/floorplan.inputs: $(FLOW_RESULTS)/1_synth.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_FLOORPLAN_INPUTS) $(FLOW_RESULTS)/1_2_yosys.v)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/floorplan.inputs
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) do-floorplan

# placement
$(FLOW_RESULTS)/place.inputs: $(FLOW_RESULTS)/2_floorplan.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_PLACE_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/place.inputs
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place

# placed timing at both corners, the worst paths and the failing paths by unit
place-report: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# CI: through global placement, then the checks that stop a landing
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/place_gp.inputs: $(FLOW_RESULTS)/2_floorplan.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_PLACE_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/place_gp.inputs
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-place: $(PLACED_ODB)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place
	@awk '/^ci: constraints begin/ { on = 1 } /^ci: constraints end/ { on = 0 } \
	  on && /not found|matched nothing|no match/' $(FLOW_LOGS)/ci_place.log > $(FLOW_LOGS)/ci_unmatched.txt
	@if [ -s $(FLOW_LOGS)/ci_unmatched.txt ]; then cat $(FLOW_LOGS)/ci_unmatched.txt; \
	  echo "ci-place: the constraints name objects that are not in the design"; exit 1; fi

# floorplan and scan targets on the placed database
# these read the database as it stands and never start the flow
check-floorplan:
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/check_floorplan.py $(PLACED_ODB)

# the check must reject a pin on the wrong side
check-floorplan-bad:
	@if $(FLOW_PYTHON) $(FLOW_ROOT)/tests/check_floorplan.py \
	  --case $(FLOW_ROOT)/tests/cases/pin_wrong_side.def $(PLACED_ODB); then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else echo "check-floorplan-bad: the bad case was rejected"; fi

# the smaller outline of DEST_ENTRIES = 32 must hold the same arrangement;
# the generator sizes its core, in place of the frozen outline
FLOW_DEST32_ODB = $(FLOW_WORK)/results/asap7/wenchi_rtr/dest32/2_floorplan.odb

floorplan-dest32:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk floorplan FLOW_VARIANT=dest32 \
	  FLOW_TOP_PARAMS='DEST_ENTRIES 32' CORE_AREA= DIE_AREA=

check-floorplan-dest32: floorplan-dest32
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/check_floorplan.py --stage floorplan $(FLOW_DEST32_ODB)

# layout picture of the placed block
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef

flow-image: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_ROOT)/runs
	echo 'read_db $<; write_def $(FLOW_RESULTS)/3_place.def' > $(FLOW_RESULTS)/write_def.tcl
	openroad -exit -no_splash $(FLOW_RESULTS)/write_def.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/image.py $(FLOW_RESULTS)/3_place.def \
	  $(FLOW_ROOT)/runs/wenchi_rtr_place.png $(FLOW_LEFS)

# clock tree, routing and the final database
FLOW_CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,cts.mk pre_cts.tcl post_cts.tcl)
FLOW_GRT_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,grt.mk pre_global_route.tcl post_global_route.tcl)
FLOW_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk pre_detail_route.tcl)
FLOW_FINAL_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,final.mk pre_final_report.tcl route_repair.tcl swap_repair.tcl swap_extract.tcl)

.PHONY: cts grt grt-report route final abstract route-image

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# clock tree
$(FLOW_RESULTS)/cts.inputs: $(FLOW_RESULTS)/3_place.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_CTS_INPUTS) $(FLOW_RESULTS)/3_place.odb)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/cts.inputs
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-cts

# global route
$(FLOW_RESULTS)/grt.inputs: $(FLOW_RESULTS)/4_cts.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_GRT_INPUTS) $(FLOW_RESULTS)/4_cts.odb)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/grt.inputs
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_1_grt

# functional timing with global-route parasitics, at the slow and the fast corner
grt-report: $(FLOW_RESULTS)/5_1_grt.odb
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$< REPORT_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  REPORT_DIR=$(FLOW_WORK)/reports/asap7/wenchi_rtr/$(FLOW_VARIANT) \
	  openroad -exit -no_splash $(FLOW_ROOT)/flow/report_grt.tcl \
	    > $(FLOW_LOGS)/5_1_grt_report_$$corner.log 2>&1 || exit 1; \
	  grep -A3 '^report_grt' $(FLOW_LOGS)/5_1_grt_report_$$corner.log; \
	done

# detailed route
$(FLOW_RESULTS)/route.inputs: $(FLOW_RESULTS)/5_1_grt.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_ROUTE_INPUTS) $(FLOW_RESULTS)/5_1_grt.odb)

# the router runs with jemalloc (Debian's libjemalloc2): with glibc's allocator
# it held 43 to 47 GB at 8 threads and swapped (runs r08 and r10)
FLOW_ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# the router's threads, passed as NUM_CORES to this stage alone
# The router keeps every finished clip of a batch until the batch ends, so its
# peak follows the area routed in a batch and hardly the threads. In r10b, at
# 8 threads, it grew from 20 to 38 GB between 10% and 20% of the first pass
# and fell to 4 to 6 GB between batches.
FLOW_ROUTE_THREADS ?= 12

# The router writes a snapshot after each iteration into route_snapshots/,
# beside a copy of the route's input hash, and the snapshots are removed once
# the routed database is written. A route that was stopped goes on from its
# newest snapshot with 'make route-resume' (ROUTE_RESUME=FILE names another),
# whose result stands in for the whole stage; it refuses snapshots of other
# inputs.
FLOW_ROUTE_SNAPSHOTS = $(FLOW_RESULTS)/route_snapshots

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/route.inputs
	@test -r $(FLOW_ROUTE_MALLOC) || { echo "flow: $(FLOW_ROUTE_MALLOC) is missing (apt install libjemalloc2)"; exit 1; }
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	rm -rf $(FLOW_ROUTE_SNAPSHOTS)
	mkdir -p $(FLOW_ROUTE_SNAPSHOTS)
	cp $(FLOW_RESULTS)/route.inputs $(FLOW_ROUTE_SNAPSHOTS)/route.inputs
	FLOW_ROUTE_SNAPSHOT_DIR=$(FLOW_ROUTE_SNAPSHOTS)/run0 LD_PRELOAD=$(FLOW_ROUTE_MALLOC) \
	  $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route
	test -s $@ && rm -rf $(FLOW_ROUTE_SNAPSHOTS)

.PHONY: route-resume
route-resume: $(FLOW_RESULTS)/route.inputs
	@test -r $(FLOW_ROUTE_MALLOC) || { echo "flow: $(FLOW_ROUTE_MALLOC) is missing (apt install libjemalloc2)"; exit 1; }
	@cmp -s $(FLOW_RESULTS)/route.inputs $(FLOW_ROUTE_SNAPSHOTS)/route.inputs || \
	  { echo "route-resume: no snapshots of the present route inputs in $(FLOW_ROUTE_SNAPSHOTS)"; exit 1; }
	@snapshot=$${ROUTE_RESUME:-$$(ls -t $(FLOW_ROUTE_SNAPSHOTS)/run*/drt_iter*.odb 2>/dev/null | head -n 1)}; \
	case "$$snapshot" in $(FLOW_ROUTE_SNAPSHOTS)/*.odb) ;; \
	  *) echo "route-resume: no snapshot under $(FLOW_ROUTE_SNAPSHOTS) ($$snapshot)"; exit 1;; esac; \
	test -s "$$snapshot" || { echo "route-resume: $$snapshot is missing"; exit 1; }; \
	run=$(FLOW_ROUTE_SNAPSHOTS)/run$$(ls -d $(FLOW_ROUTE_SNAPSHOTS)/run* | wc -l); \
	echo "route-resume: from $$snapshot, new snapshots in $$run"; \
	rm -f $(FLOW_RESULTS)/5_2_route.odb; \
	FLOW_ROUTE_RESUME=$${snapshot#$(FLOW_RESULTS)/} FLOW_ROUTE_SNAPSHOT_DIR=$$run LD_PRELOAD=$(FLOW_ROUTE_MALLOC) \
	  $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_resume.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_resume
	test -s $(FLOW_RESULTS)/5_2_route.odb && rm -rf $(FLOW_ROUTE_SNAPSHOTS)

# threshold swaps on extractions of the routed wires (flow/route_repair.tcl,
# before the fill cells), fill, final report and GDS; the register file has no
# layout and is streamed as an empty cell (GDS_ALLOW_EMPTY)
$(FLOW_RESULTS)/final.inputs: $(FLOW_RESULTS)/5_2_route.odb FLOW_FORCE
	$(call flow_hash,$(FLOW_COMMON) $(FLOW_FINAL_INPUTS) $(FLOW_RESULTS)/5_2_route.odb)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/final.inputs
	rm -f $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_1_merged.gds
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds

# abstract for chip integration, with the reserved M7 tracks open
FLOW_ABSTRACT = $(FLOW_RESULTS)/wenchi_rtr.lef

abstract: $(FLOW_ABSTRACT)

$(FLOW_ABSTRACT): $(FLOW_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/abstract.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=6_abstract
	test -s $@

# layout picture of the routed block, from a DEF that keeps the M7 obstructions
ROUTE_IMAGE ?= $(FLOW_RESULTS)/wenchi_rtr_route.png

route-image: $(FLOW_RESULTS)/6_final.gds
	echo 'read_db $(FLOW_RESULTS)/6_final.odb; write_def $(FLOW_RESULTS)/6_image.def' > $(FLOW_RESULTS)/write_image_def.tcl
	openroad -exit -no_splash $(FLOW_RESULTS)/write_image_def.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/image.py --wires $(FLOW_RESULTS)/6_image.def $(ROUTE_IMAGE) $(FLOW_LEFS)
