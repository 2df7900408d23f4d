# ============================================================================
# clock.mk  Clock tree settings of vieste_bf
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 10
