# ============================================================================
# handoff_constraints.tcl  Hand-off SDC, written and read back alone
# ============================================================================

# Settings come from the Makefile's hand-off rules. The write step runs in
# openroad on the database, the check in a fresh sta on the netlist.
proc fail {message} {
  puts "FAIL handoff $::env(CONSTRAINTS_LEVEL): $message"
  exit 1
}

set step  $::env(CONSTRAINTS_STEP)
set level $::env(CONSTRAINTS_LEVEL)
set file  $::env(CONSTRAINTS_SDC)
set name  [file tail $file]

# Macro Liberty, with %corner% for the corner's name
set macros [expr {[info exists ::env(CONSTRAINTS_MACROS)] ? $::env(CONSTRAINTS_MACROS) : ""}]
foreach input [list $::env(CONSTRAINTS_SPEF) {*}[string map {%corner% ss} $macros]] {
  if {![file exists $input]} {
    fail "$input not found"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The corners of the Liberty views. The budgets take the register nearest the
# mean clock arrival at all three at once, so one file serves every corner.
set corners {ss tt ff}
define_corners {*}$corners

set kit $::env(FLOW_HOME)/platforms/asap7
foreach corner $corners {
  set cells {}
  foreach vt {LVT SLVT} {
    lappend cells {*}[lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${vt}_[string toupper $corner]_nldm_2*.lib*]]
  }
  if {[llength $cells] != 10} {
    fail "[llength $cells] cell libraries at $corner, 10 expected"
  }
  foreach library [concat $cells [string map [list %corner% $corner] $macros]] {
    read_liberty -corner $corner $library
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The worst slack of the paths that find_timing_paths returns (ps)
proc worst {args} {
  set slacks [lmap path [find_timing_paths {*}$args] {get_property $path slack}]
  return [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# Clocks, the constraint checks, and at each corner and side the slack of
# every constrained endpoint and of the worst paths from the inputs and to
# the outputs
proc figures {} {
  set found {}
  foreach clock [all_clocks] {
    dict set found "clock [get_name $clock]" \
      "[get_property $clock period] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]"
  }
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    dict set found "check [lindex $error 0]" [expr {[llength $error] - 1}]
  }
  foreach corner $::corners {
    foreach {side check} {max setup min hold} {
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
                      -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set key "$corner $check endpoint $endpoint"
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key [format %.3f $slack]
        }
      }
      dict set found "$corner $check inputs" [worst -path_delay $side -corner $corner -from [all_inputs -no_clocks]]
      dict set found "$corner $check outputs" [worst -path_delay $side -corner $corner -to [all_outputs]]
    }
  }
  return $found
}

# ============================================================================
# Write
# ============================================================================

if {$step eq "write"} {
  read_db $::env(CONSTRAINTS_DB)

  # Without -corner the parasitics would annotate the first corner only
  foreach corner $corners {
    read_spef -corner $corner $::env(CONSTRAINTS_SPEF)
  }

  # The final layout has its tree, so the budgets take a reference pin
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SOURCE)
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $file
  set found [figures]
  set out [open $::env(CONSTRAINTS_FIGURES) w]
  dict for {key value} $found {
    puts $out [list $key $value]
  }
  close $out
  puts "handoff $level: $name written from $::env(CONSTRAINTS_SOURCE)"
  exit 0
}

# ============================================================================
# Check
# ============================================================================

if {$step ne "check"} {
  fail "CONSTRAINTS_STEP is $step, neither write nor check"
}
foreach input [list $::env(CONSTRAINTS_NETLIST) $file $::env(CONSTRAINTS_FIGURES)] {
  if {![file exists $input]} {
    fail "$input not found"
  }
}

read_verilog $::env(CONSTRAINTS_NETLIST)
if {![link_design $level]} {
  fail "$::env(CONSTRAINTS_NETLIST) does not link"
}
foreach corner $corners {
  read_spef -corner $corner $::env(CONSTRAINTS_SPEF)
}

# The file must not lean on any Tcl outside plain OpenSTA. Source is barred
# while it is read, and any procedure or namespace it leaves behind fails.
set procedures [info procs ::*]
set namespaces [namespace children ::]
rename ::source ::constraints_source
proc ::source {args} {
  error "sources [join $args]"
}
sta::redirect_string_begin
set failed [catch {read_sdc $file} message]
set report [sta::redirect_string_end]
rename ::source {}
rename ::constraints_source ::source

if {$failed} {
  fail "$name does not read alone: $message"
}
set messages [lsearch -all -inline -regexp [split $report \n] {^(Warning|Error)}]
if {[llength $messages]} {
  fail "$name reads with [llength $messages] warnings, the first: [lindex $messages 0]"
}
set added [concat [lmap item [info procs ::*] {expr {$item in $procedures ? [continue] : $item}}] \
                  [lmap item [namespace children ::] {expr {$item in $namespaces ? [continue] : $item}}]]
if {[llength $added]} {
  fail "$name defines [join $added {, }]"
}

# ----------------------------------------------------------------------------
# Agreement with the project's session
# ----------------------------------------------------------------------------

# Counts and names must be equal, and slacks within 1 ps
set expected {}
set stream [open $::env(CONSTRAINTS_FIGURES)]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 2} {
    fail "unreadable line in $::env(CONSTRAINTS_FIGURES): $line"
  }
  dict set expected {*}$line
}
close $stream
if {![dict size $expected]} {
  fail "$::env(CONSTRAINTS_FIGURES) is empty"
}

set found [figures]
set misses {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : "absent"}]
  set have [expr {[dict exists $found $key] ? [dict get $found $key] : "absent"}]
  if {[string match "check *" $key] || ![string is double -strict $want] || ![string is double -strict $have]} {
    set same [expr {$want eq $have}]
  } else {
    set largest [expr {max($largest, abs($want - $have))}]
    set same [expr {abs($want - $have) <= 1.0}]
  }
  if {!$same} {
    lappend misses "$key: $have, project $want"
  }
}
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "  $miss"
  }
  fail "$name gives [llength $misses] of [dict size $expected] figures unlike the project's session"
}

set endpoints [llength [dict keys $found "ss setup endpoint *"]]
puts [format "PASS handoff %s: %s reads alone, %d figures agree within %.3f ps, %d endpoints, worst setup %s ps at ss, worst hold %s ps at ff" \
  $level $name [dict size $expected] $largest $endpoints [worst -path_delay max -corner ss] [worst -path_delay min -corner ff]]
