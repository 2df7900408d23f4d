# ============================================================================
# place.mk  Placement settings of vbf_tile
# ============================================================================

export PLACE_DENSITY = 0.66

export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/supply.tcl
