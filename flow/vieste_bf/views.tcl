# ============================================================================
# views.tcl  Top abstract and Liberty model at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set stage  $::env(TOP_STAGE)
set folder $::env(VIEW_FOLDER)

# Database, with a plain message when it is missing
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  error "views: $database not found"
}

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the chip level. The SRAMs
# have one view, and the tile's view is of the same corner.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set srams [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
foreach file [concat $::env($libraries) $srams $::env(VBF_TILE_VIEWS)/vbf_tile_$corner.lib] {
  read_liberty $file
}
read_db $database

# Functional constraints without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc.
set source [open constraints/vieste_bf_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy $::env(OBJECTS_DIR)/vieste_bf_views.sdc
set sink [open $copy w]
puts $sink $text
close $sink
read_sdc $copy

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "views: parasitics extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement, no $stage.spef"
}

# Clocks are ideal before the tree is built
if {[string match {[4-6]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name vieste_bf_$corner -cell_name vieste_bf $folder/vieste_bf_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/vieste_bf.lef
}
