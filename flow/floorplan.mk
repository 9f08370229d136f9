# floorplan
# the outline comes from floorplan.py, sized on the synthesized netlist, until
# CORE_AREA and DIE_AREA are frozen here
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/pre_floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.4
export FLOORPLAN_CHANNEL     = 15
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/post_pdn.tcl
