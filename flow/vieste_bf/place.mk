# ============================================================================
# place.mk  Placement settings of vieste_bf
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL        = $(TOP_FLOW)/place_repair.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
