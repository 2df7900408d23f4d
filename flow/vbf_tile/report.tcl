# ============================================================================
# report.tcl  Setup paths of the tile at SS, by pipeline stage
# ============================================================================

foreach file $::env(WC_NLDM_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(TILE_STAGE).odb
read_sdc constraints/vbf_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Stages, by the registers that capture them
set stages {
  INPUT   {in_*}
  CONTROL {sub_* sample_open}
  MUL     {mul_*}
  ACC     {gen_accumulator* done_*}
  RND     {beam_*}
  SQR     {sqr_*}
  NRG     {gen_energy*}
  READOUT {esum_* gen_esum_step*}
}
dict for {stage patterns} $stages {
  group_path -name $stage -to [get_cells $patterns]
}
group_path -name OUTPUT -to [all_outputs]

set report $::env(REPORTS_DIR)/stages_$::env(TILE_STAGE).rpt
set out [open $report w]
puts $out [format "%-8s %10s %12s  %s" stage slack_ps arrival_ps "startpoint -> endpoint"]
foreach stage [concat [dict keys $stages] OUTPUT] {
  set ends [find_timing_paths -path_group $stage -path_delay max -group_path_count 1]
  foreach end $ends {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    puts $out [format "%-8s %10.1f %12.1f  %s -> %s" $stage [get_property $end slack] $arrival \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $out

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $report
puts [exec cat $report]
report_tns
report_wns

# ----------------------------------------------------------------------------
# Congestion at a quick global route
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(TILE_STAGE).rpt
