# ============================================================================
# route.mk  Routing and final settings of vieste_bf
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/route.tcl

# The SRAM views have no layout
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PROJECT)/build/vbf_tile/results/asap7/vbf_tile/base/6_final.gds
