# ============================================================================
# clock.mk  Clock tree settings of vbf_tile
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 10
