# ============================================================================
# vieste_bf.sdc  Top-level constraints for the implementation flow
# ============================================================================

source constraints/vieste_bf_func.sdc

# Scan enable is left free here, so that placement and repair also see the
# shift paths and give them hold buffers. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only with both clocks at 100 MHz, so it has ten core
# periods to reach the scan flops, gates and SRAM enables.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]
