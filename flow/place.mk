# placement
export PLACE_DENSITY                  = 0.62
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/global_connect.tcl
export POST_RESIZE_TCL                = $(FLOW_DIR)/global_connect.tcl

# detailed placement
# improve_placement assumes that every row starts on one site grid; rows cut
# beside the macros do not, and it left overlapping cells there
export ENABLE_DPO = 0
