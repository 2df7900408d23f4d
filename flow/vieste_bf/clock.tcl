# ============================================================================
# clock.tcl  Timing repair once the clock tree is built
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VBF_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
