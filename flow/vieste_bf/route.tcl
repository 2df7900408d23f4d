# ============================================================================
# route.tcl  Routing layer settings of the top
# ============================================================================

# M6 is the only horizontal layer over the tiles and reaches no cell pin.
# The global router already takes about five of its nine tracks in every
# gcell over a tile, whose M5 is blocked, so M6 keeps all the rest. With the
# 15% reserve of before it overflowed by 13,721 over the tile pairs.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0
set_global_routing_layer_adjustment M7    0.15

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Buffers that repair puts on a long net over a tile pair cannot stand there,
# and the flow's legalization after global routing reaches only 27 um, less
# than half a pair. Its detailed_placement may move them up to 60 um, to the
# nearest bay.
if {[info commands ::vbf_detailed_placement] eq ""} {
  rename ::detailed_placement ::vbf_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {60 12}
    }
    return [::vbf_detailed_placement {*}$args]
  }
}
