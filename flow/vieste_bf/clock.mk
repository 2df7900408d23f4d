# ============================================================================
# clock.mk  Clock tree settings of vieste_bf
# ============================================================================

# clock_tree.tcl builds the trunk and the bay taps and lists the nets that
# the tree builder may buffer. clock.tcl balances the bays against the
# tile's insertion delay, hangs the SRAMs on their taps and repairs timing.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 5
