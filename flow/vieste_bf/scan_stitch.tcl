# ============================================================================
# scan_stitch.tcl  Top chains 32 to 36, bay by bay
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bays between the tiles
# ----------------------------------------------------------------------------

# Cells stand only in the bays, so each chain is ordered bay by bay from west
# to east. A chain then crosses a tile pair only where it moves on to the
# next bay, which keeps it off the buses over the tiles.
set edges [list [$core xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vbf_tile"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
lappend edges [$core xMax]
set edges [lsort -integer $edges]

# Bay b runs from edge 2b to edge 2b+1 (tiles abut in pairs)
set bays {}
for {set index 0} {$index < [llength $edges]} {incr index 2} {
  set low  [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  if {$high - $low > 4 * $dbu} {
    lappend bays [list $low $high]
  }
}

proc bay_of {inst bays} {
  set x [lindex [$inst getLocation] 0]
  set index 0
  foreach bay $bays {
    if {$x < [lindex $bay 1]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock and bay
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_scan_flop $inst]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 901 "Scan flop [$inst getName] is not placed."
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if {![llength $source] || [lindex $source 1] % 2} {
    utl::error FLW 902 "Scan flop [$inst getName] takes no rising edge of a clock port."
  }
  dict lappend flops [lindex $source 0] [list [bay_of $inst $bays] $inst]
}

# Serpentine inside each bay, with bands about one and a half flop pitches
# high over the bay's own area
proc bay_order {entries bays} {
  set ordered {}
  for {set bay 0} {$bay < [llength $bays]} {incr bay} {
    set insts {}
    foreach entry $entries {
      if {[lindex $entry 0] == $bay} {
        lappend insts [lindex $entry 1]
      }
    }
    if {![llength $insts]} {
      continue
    }
    lassign [lindex $bays $bay] low high
    set core [[ord::get_db_block] getCoreArea]
    set area [expr {double($high - $low) * [$core dy]}]
    set band [expr {max(1, round(1.5 * sqrt($area / [llength $insts])))}]
    lappend ordered {*}[scan_serpentine $insts $band]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chains 0 to 31 run through the tiles and are wired in the RTL
set domains {core_clk {32 33 34 35} cfg_clk {36}}

dict for {clock chains} $domains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 903 "No scan flops on $clock."
  }
  set insts [bay_order [dict get $flops $clock] $bays]
  set count [llength $insts]
  set number [llength $chains]
  set first 0
  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set length [expr {$count / $number + ($index < $count % $number)}]
    set members [lrange $insts $first [expr {$first + $length - 1}]]
    incr first $length

    set last [lindex $members end]
    if {[scan_matches [$last getName] $::env(SCAN_EXCLUDE)]} {
      utl::error FLW 904 "Chain $chain would end on [$last getName]."
    }

    set net [scan_input_net "scan_in\[$chain\]" BUFx2_ASAP7_75t_L]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[scan_plain [$inst getName]]"]
        $output connect $net
      }
    }
    [scan_output_pin "scan_out\[$chain\]" BUFx2_ASAP7_75t_L] connect $net
    utl::info FLW 905 "Chain $chain on $clock: $length flops."
  }
}

# ----------------------------------------------------------------------------
# Port buffers of the tile chains
# ----------------------------------------------------------------------------

# The RTL wires each tile chain's scan input from the west edge to a tile up
# to 190 um away, and the flow's port buffering leaves these ports out. Each
# gets a buffer beside its pin, as every other input has, ahead of the
# repeaters that placement has put on its wire. The long wire then has a
# cell as its driver, which the ECO rounds repeat bay by bay where it runs
# over the slew margin. The rounds leave nets with a port alone, and a
# buffer at the port after routing leaves the wire too long.
set stitched [concat {*}[dict values $domains]]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || $chain in $stitched} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [scan_loads $net]]} {
    utl::error FLW 907 "Scan input port [$bterm getName] drives nothing."
  }
  set out [odb::dbNet_create $block "[scan_plain [$bterm getName]]_buffered"]
  foreach iterm [scan_loads $net] {
    $iterm disconnect
    $iterm connect $out
  }
  set inst [scan_new_buffer "[scan_plain [$bterm getName]]_buffer" BUFx2_ASAP7_75t_L $bterm]
  [scan_pin_input $inst] connect $net
  [scan_pin_output $inst] connect $out
  incr buffered
}
utl::info FLW 906 "Tile chains: $buffered scan input ports buffered beside their pins."

top_write_chains $::env(RESULTS_DIR)/scan_chains.txt $::env(VBF_TILE_VIEWS)/scan_chains.txt
