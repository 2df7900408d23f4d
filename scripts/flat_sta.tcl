# ============================================================================
# flat_sta.tcl  Timing of the top with every tile as netlist
# ============================================================================

# Settings come from scripts/checks.mk, one corner a session: SS for setup,
# FF for hold
proc fail {message} {
  puts "FAIL flat-sta: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
switch $corner {
  SS {set side max; set check setup}
  FF {set side min; set check hold}
  default {fail "corner $corner is neither SS nor FF"}
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Parasitics are required, and only a development run goes without them
set development [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set spef [dict create]
foreach {level name} {top FLAT_TOP_SPEF tile FLAT_TILE_SPEF} {
  # %CORNER% in a path names one extraction a corner, such as sign-off's
  set path ""
  if {[info exists ::env($name)]} {
    set path [string map [list %CORNER% $::env(FLAT_CORNER)] $::env($name)]
  }
  if {$path ne "" && [file exists $path]} {
    dict set spef $level $path
  } elseif {$development} {
    puts "WARNING flat-sta: no parasitics of the $level, a development run only"
  } else {
    fail "parasitics of the $level ($name) not found"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs {*}[lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
if {[llength $cell_libs] != 10} {
  fail "[llength $cell_libs] cell libraries at $corner, 10 expected"
}
foreach file $cell_libs {
  read_liberty $file
}

# The SRAMs have a typical view only, which the SDC derates
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# The tile is read as its netlist, never as its Liberty model
read_verilog $kit/verilog/stdcell/empty.v
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design vieste_bf]} {
  fail "vieste_bf does not link"
}
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    fail "$tile is not an instance of the tile's netlist"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

dict for {level path} $spef {
  puts "Parasitics of the $level: $path"
}
if {[dict exists $spef top]} {
  read_spef [dict get $spef top]
}
if {[dict exists $spef tile]} {
  foreach tile $tiles {
    read_spef -path $tile [dict get $spef tile]
  }
}

# The port budgets count from the mean arrival of the built tree. The
# constraints are read after the parasitics, because the register nearest
# the mean is chosen on the timing at hand when they are read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unlisted] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
set listed [expr {$unlisted + $partial}]

# The clock tree's dummy loads drive no net, so they need no parasitics.
# Every other driver without them, or with part of them, fails.
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr floating
  } else {
    incr unannotated
  }
}
puts "Drivers without or with partial parasitics: $listed, of them $floating with no load."
if {$floating + $unannotated != $listed} {
  fail "unannotated drivers listed $listed, read [expr {$floating + $unannotated}]"
}
if {$unannotated > 0 && !$development} {
  fail "$unannotated drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set tile_inputs  [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]

puts "\n==== Worst $check path at $corner"
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

puts "\n==== Worst $check paths into the tiles at $corner"
report_checks -path_delay $side -through $tile_inputs -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1

puts "\n==== Worst $check paths out of the tiles at $corner"
report_checks -path_delay $side -through $tile_outputs -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1

# The tile's Liberty model has no slew limit on its pins, so only the flat
# view sees the slew that the top's wires bring to the tile's first cells
puts "\n==== Pins over their slew limit at $corner"
report_check_types -max_slew -violators -digits 1
set slew_misses [sta::max_slew_violation_count]

# Endpoints at the top behind a tile output, with their slack under
# FLAT_TABLE_LIMIT, for the top's ECO. The file is written whole or not at
# all.
if {[info exists ::env(FLAT_TABLE)] && $::env(FLAT_TABLE) ne ""} {
  set limit 30
  if {[info exists ::env(FLAT_TABLE_LIMIT)] && $::env(FLAT_TABLE_LIMIT) ne ""} {
    set limit $::env(FLAT_TABLE_LIMIT)
  }
  set rows 0
  set partial $::env(FLAT_TABLE).partial
  set table [open $partial w]
  puts $table "# endpoint\t$check slack at $corner (ps), paths out of the tiles under $limit ps"
  foreach path [find_timing_paths -path_delay $side -through $tile_outputs -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_tile[0-7]/} $end]} {
      continue
    }
    puts $table [format "%s\t%.1f" $end [get_property $path slack]]
    incr rows
  }
  close $table
  file rename -force $partial $::env(FLAT_TABLE)
  puts "Table of $rows endpoints out of the tiles under $limit ps: $::env(FLAT_TABLE)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set into  [format %.1f [get_property [lindex [find_timing_paths -path_delay $side -through $tile_inputs] 0] slack]]
set out   [format %.1f [get_property [lindex [find_timing_paths -path_delay $side -through $tile_outputs] 0] slack]]
set figures [format "%s %s worst %s ps, total %s ps, into tiles %s ps, out of tiles %s ps, parasitics of %s" \
  $corner $check [sta::format_time $worst 1] [sta::format_time $total 1] $into $out \
  [expr {[dict size $spef] ? [join [dict keys $spef] { and }] : "neither level"}]]
append figures ", $slew_misses pins over their slew limit"
if {$worst < 0 || $slew_misses > 0} {
  fail $figures
}
if {[dict size $spef] < 2} {
  puts "DEVELOPMENT flat-sta $figures"
  exit 0
}
puts "PASS flat-sta $figures"
