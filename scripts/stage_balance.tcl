# ============================================================================
# stage_balance.tcl  Worst data path of each tile pipeline stage
# ============================================================================
#
# Environment: DESIGN_DB, LIBS (SS Liberty), SDC, SPEF (optional; placement
# estimate without it), RC_SCRIPT (wire RC for the estimate), REPORT.

foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
}

# Arithmetic stages, by the registers that capture them
set stages {
  MUL {mul_*}
  ACC {gen_accumulator* done_*}
  RND {beam_data* beam_sign* beam_valid* beam_index*}
  SQR {sqr_*}
  NRG {gen_energy*}
}

# The data path runs from the launching clock pin, clock-to-output included
set out [open $::env(REPORT) w]
puts $out [format "%-4s %9s  %s" stage delay_ps "startpoint -> endpoint"]
set missing 0
dict for {stage patterns} $stages {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    puts $out [format "%-4s %9s  no register matches %s" $stage none $patterns]
    incr missing
    continue
  }
  # Functional data pins from register to register. Scan inputs (SI) and
  # the ports behind them belong to the shift paths, not to the stage.
  set pins [get_pins -of_objects $cells -filter "direction == input && name == D"]
  set path_file $::env(REPORT).path
  report_checks -from [all_registers -clock_pins] -to $pins -path_delay max \
    -group_path_count 1 -format full -digits 3 > $path_file
  set handle [open $path_file]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((?:ideal|propagated)\)} $text -> latency] ||
      ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] ||
      ![regexp {Startpoint: (\S+)} $text -> start] ||
      ![regexp {Endpoint: (\S+)} $text -> finish]} {
    puts $out [format "%-4s %9s  no path" $stage none]
    incr missing
    continue
  }
  set worst [expr {$arrival - $latency}]
  set text "$start -> $finish"
  puts $out [format "%-4s %9.1f  %s" $stage $worst $text]
}
close $out
puts [exec cat $::env(REPORT)]
if {$missing} {
  puts "stage_balance: $missing stage(s) could not be measured"
  exit 1
}
exit 0
