# ============================================================================
# fanout.tcl  Sinks of every functional flop through buffers
# ============================================================================
#
# Environment: DESIGN_DB (an .odb) or NETLIST with LIBS and TOP; LIMIT;
# EXCLUDE (glob patterns of flop instances outside the rule); REPORT.

# Load
if {[info exists ::env(DESIGN_DB)] && $::env(DESIGN_DB) ne ""} {
  read_db $::env(DESIGN_DB)
} else {
  foreach lib $::env(LEFS) {
    read_lef $lib
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

set limit $::env(LIMIT)
set exclude [split $::env(EXCLUDE) " "]
set block [ord::get_db_block]

# Buffers and inverters pass the count on
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)[a-zA-Z0-9]*_ASAP7} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)[a-zA-Z0-9]*_ASAP7} [$master getName]]
}

proc count_sinks {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          incr count [count_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Walk every flop output
set flops 0
set misses 0
set worst 0
set worst_name ""
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {$pattern ne "" && [string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set sinks [count_sinks [$iterm getNet] 0]
    if {$sinks > $worst} {
      set worst $sinks
      set worst_name "$name/[[$iterm getMTerm] getName]"
    }
    if {$sinks > $limit} {
      incr misses
      lappend lines [format "%6d  %s/%s" $sinks $name [[$iterm getMTerm] getName]]
    }
  }
}

# Report
set out [open $::env(REPORT) w]
puts $out "flops $flops"
puts $out "limit $limit"
puts $out "worst $worst $worst_name"
puts $out "misses $misses"
foreach line [lsort -decreasing $lines] {
  puts $out $line
}
close $out
puts "fanout: $flops flops, worst $worst ($worst_name), $misses over $limit"
