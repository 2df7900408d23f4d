# ============================================================================
# hold_buffers.tcl  Hold buffers of a database, by the pins they drive
# ============================================================================
#
# Counts the repair's hold buffers (cells named holdN) in the database ODB and
# sorts each by the pins at the far end of its chain of hold buffers: the SI,
# D or SE pin of a flop, a macro's input, or a logic cell's input. A buffer
# whose chain ends on pins of several kinds is counted under all of them,
# joined by commas. Run as
#   ODB=<database> openroad -threads 1 -exit -no_init scripts/hold_buffers.tcl
# It writes a report and checks nothing.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts stderr "hold_buffers: ODB names no database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc hold_cell {inst} { regexp {^hold[0-9]+$} [$inst getName] }

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macro"
  }
  if {[$master isSequential]} {
    return "flop:[[$iterm getMTerm] getName]"
  }
  return "logic"
}

set buffers 0
set kinds [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr buffers
  set found {}
  set stack [list $inst]
  set seen [dict create]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[hold_cell $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend stack $next
          }
          continue
        }
        set kind [pin_kind $sink]
        lappend found $kind
        dict set ends "[$next getName]/[[$sink getMTerm] getName]" $kind
      }
      foreach bterm [$net getBTerms] {
        lappend found "port"
        dict set ends "port:[$bterm getName]" port
      }
    }
  }
  dict incr kinds [join [lsort -unique $found] ","]
}

puts [format "Hold buffers: %d in %s" $buffers $::env(ODB)]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "  buffers ending on %-24s %6d" $kind [dict get $kinds $kind]]
}
set pins [dict create]
dict for {name kind} $ends {
  dict incr pins $kind
}
puts [format "Pins at the far end: %d" [dict size $ends]]
foreach kind [lsort [dict keys $pins]] {
  puts [format "  %-34s %6d" $kind [dict get $pins $kind]]
}
exit
