# ============================================================================
# pdn.tcl  Tile power grid, M1 to M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, joined by the top's M6 straps
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, one pair every 5.4 um (20 rows) on each layer. The M3 pairs sit
# midway between the M5 pairs and tie the rails together there. M3 must not
# run under M5: pdngen then joins them with a full-height M4 strip, which
# blocks every M4 track across the strap.
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid tile -layer M3 -width 0.090 -spacing 0.102 -pitch 5.4 -offset 3.9

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
