# ============================================================================
# views.tcl  Tile abstract and Liberty model at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set stage  $::env(TILE_STAGE)
set folder $::env(VIEW_FOLDER)

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach file $::env($libraries) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Functional constraints without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc.
set source [open constraints/vbf_tile_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy $::env(OBJECTS_DIR)/vbf_tile_views.sdc
set sink [open $copy w]
puts $sink $text
close $sink
read_sdc $copy

# The model's arcs are scalar in the clock pin's slew, so a view holds for
# one slew only. The views take 40 ps, about what a bay driver of the top
# gives over the short wire to the pin, and VIEW_CLOCK_SLEW sets another.
set clock_slew 40
if {[info exists ::env(VIEW_CLOCK_SLEW)] && $::env(VIEW_CLOCK_SLEW) ne ""} {
  set clock_slew $::env(VIEW_CLOCK_SLEW)
}
set_input_transition $clock_slew [get_ports core_clk]
puts "views: clock pin slew $clock_slew ps"

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Clocks are ideal before the tree is built
if {[string match {[4-6]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name vbf_tile_$corner -cell_name vbf_tile $folder/vbf_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/vbf_tile.lef
}
