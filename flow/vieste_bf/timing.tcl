# ============================================================================
# timing.tcl  Slack, clock latency and skew at one corner
# ============================================================================

set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
set stage  $::env(TOP_STAGE)

# One corner a session, as sign-off times them. The SRAMs have one view.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set srams [glob $::env(PLATFORM_DIR)/lib/NLDM/fake{ram_256x128,regfile_128x64}.lib]
foreach file [concat $::env($libraries) $srams $::env(VBF_TILE_VIEWS)/vbf_tile_$corner.lib] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built [string match {[4-6]_*} $stage]
read_sdc constraints/vieste_bf_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/timing_${stage}_${mode}_$corner.rpt
set out [open $report w]
puts $out "stage      $stage"
puts $out "mode       $mode"
puts $out "corner     $corner"
puts $out "parasitics $parasitics"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Insertion delay at the register clock pins, midway between early and late
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    continue
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set times [lsort -real $times]
  puts $out [format "%-8s sinks %d, latency min %.1f, mean %.1f, max %.1f, spread %.1f ps" $clock \
    [llength $times] [lindex $times 0] [sta::time_sta_ui [lindex [dict values $means] 0]] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Slew and late arrival at the tiles' clock pins, where the tile's views take
# an ideal edge
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] getName] ne "vbf_tile"} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  puts $out [format "tile_clock_pin %-8s slew %.1f ps, arrival %.1f ps" [$inst getName] \
    [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
    [get_property $pin arrival_max_rise]]
}
close $out

report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -20 $report]
