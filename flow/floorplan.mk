# floorplan
# the outline is frozen: floorplan.py sized it on the synthesized netlist of
# commit 6383110 (17,037 um2 of cells with the flops counted as scan flops,
# 3,371 um2 of macros, at 46% utilization and 1.4 to 1), and its figures are
# written here; without CORE_AREA the generator sizes the core again
export CORE_AREA             = 2.160 2.160 251.640 180.360
export DIE_AREA              = 0 0 253.800 182.520
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/pre_floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.4
export FLOORPLAN_CHANNEL     = 15
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/post_pdn.tcl
