# ============================================================================
# route.mk  Routing settings of vbf_tile
# ============================================================================

# The platform's layer adjustment (0.25 on M2 to M5) left no overflow at the
# first placement, with M2 and M3 at about 40% and M4 and M5 under 10%.
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/supply.tcl
