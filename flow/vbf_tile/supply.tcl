# ============================================================================
# supply.tcl  Supply connections of cells added after the floorplan
# ============================================================================

# Port, repair and hold buffers arrive without supply connections, and ORFS
# joins them only in its final report. Joining them after each stage that
# adds cells keeps every saved database free of open supply pins.
global_connect
