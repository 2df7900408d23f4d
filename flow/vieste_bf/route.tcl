# ============================================================================
# route.tcl  Routing layer settings of the top
# ============================================================================

# M6 and M7 carry the buses over the tiles and reach few cell pins, so they
# keep more of their tracks than the platform's 25% reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
