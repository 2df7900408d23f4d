# ============================================================================
# check_top_floorplan.tcl  Top floorplan and its settings against the plan
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

# Each item has a key. A miss whose key stands in the open items is printed
# and not counted, and a listed key whose items all pass fails at the end, so
# that its row is removed.
set open_items {}
set file [open $::env(CHECK_PENDING)]
foreach line [split [read $file] \n] {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
    lappend open_items $key
  }
}
close $file

set keys {}
proc check {key ok text} {
  global failures open_items keys
  if {![dict exists $keys $key]} {
    dict set keys $key 0
  }
  if {$ok} {
    puts "pass  $text"
  } elseif {$key in $open_items} {
    puts "open  $text ($key)"
    dict set keys $key 1
  } else {
    puts "FAIL  $text ($key)"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set tiles {}
set srams {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vbf_tile {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict set tiles [expr {$index}] $inst
    }
    fakeram_256x128    { lappend srams $inst }
    fakeregfile_128x64 { lappend regfiles $inst }
  }
}

# St is the SRAM whose read port drives the weight pins of tile t
set sram_of {}
foreach sram $srams {
  foreach iterm [[[$sram findITerm {rd_out[0]}] getNet] getITerms] {
    dict for {index tile} $tiles {
      if {[$iterm getInst] eq $tile} {
        dict set sram_of $index $sram
      }
    }
  }
}
set complete [expr {[dict size $tiles] == 8 && [dict size $sram_of] == 8 && [llength $regfiles] == 1}]
check top_macros $complete \
  "[dict size $tiles] tiles, [dict size $sram_of] weight SRAMs tied to a tile, [llength $regfiles] history register file, want 8, 8 and 1"
if {!$complete} {
  exit 1
}

# ----------------------------------------------------------------------------
# Order, orientation and channels
# ----------------------------------------------------------------------------

set order {S0 T0 T1 S1 S2 T2 T3 S3 S4 T4 T5 S5 S6 T6 T7 S7}
set macro {}
set columns {}
foreach label $order {
  set index [string range $label 1 end]
  if {[string index $label 0] eq "T"} {
    set inst [dict get $tiles $index]
  } else {
    set inst [dict get $sram_of $index]
  }
  dict set macro $label $inst
  lappend columns [list [[$inst getBBox] xMin] $label]
}
set found [lmap column [lsort -integer -index 0 $columns] {lindex $column 1}]
check top_macro_order [expr {$found eq $order}] "columns west to east: $found, want $order"

# Every SRAM's pin edge faces its tile, so even SRAMs and odd tiles are mirrored
set tile_orient {}
set tile_want {}
set sram_orient {}
set sram_want {}
for {set index 0} {$index < 8} {incr index} {
  lappend tile_orient [[dict get $macro T$index] getOrient]
  lappend sram_orient [[dict get $macro S$index] getOrient]
  lappend tile_want [expr {$index % 2 ? "MY" : "R0"}]
  lappend sram_want [expr {$index % 2 ? "R0" : "MY"}]
}
check top_orientation [expr {$tile_orient eq $tile_want}] "tiles T0 to T7 oriented $tile_orient, want $tile_want"
check top_orientation [expr {$sram_orient eq $sram_want}] "weight SRAMs S0 to S7 oriented $sram_orient, want $sram_want"

# The history register file's pins on its west edge face the history logic
set regfile [lindex $regfiles 0]
check top_orientation [expr {[$regfile getOrient] eq "R0"}] "history register file oriented [$regfile getOrient], want R0"

foreach {west east} {0 1 2 3 4 5 6 7} {
  set channel [um [expr {[[[dict get $macro T$east] getBBox] xMin] - [[[dict get $macro T$west] getBBox] xMax]}]]
  check top_channels [expr {$channel >= 0 && $channel <= 10.0}] [format "channel T%d T%d %.3f um, at most 10" $west $east $channel]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set keepout $::env(CHECK_KEEPOUT)
check top_keepout [expr {$::env(MACRO_ROWS_HALO_X) == $keepout && $::env(MACRO_ROWS_HALO_Y) == $keepout}] \
  "row halo $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um (MACRO_ROWS_HALO_X, _Y), want $keepout"

# Separation of each row from the nearest tile or SRAM, negative on overlap
set boxes {}
foreach inst [concat [dict values $macro] $regfile] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set closest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1, $y0 - [$box yMax], [$box yMin] - $y1)}]
    set closest [expr {min($closest, $gap)}]
  }
}
check top_keepout [expr {[um $closest] >= $keepout - 0.001}] \
  [format "rows at least %.3f um from every tile and SRAM, want %s" [um $closest] $keepout]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Samples and beams also lie in the centre bay, between S3 and S4
set sides {
  south {core_clk core_rst_n smp_*}
  north {bm_*}
  west  {wt_* ctl_* cfg_clk cfg_rst_n scan_*}
}
set centre_west [[[dict get $macro S3] getBBox] xMax]
set centre_east [[[dict get $macro S4] getBBox] xMin]
set misplaced {south {} north {} west {} none {}}
set count {south 0 north 0 west 0 none 0}
set outside {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  dict incr count $want

  set side unplaced
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
    }
  }
  if {$side ne $want} {
    dict lappend misplaced $want "$name $side"
  }
  if {$side eq "unplaced"} {
    continue
  }
  dict set layers $layer 1
  if {$want in {south north} && ($x < $centre_west || $x > $centre_east)} {
    lappend outside $name
  }
}
foreach side {south north west} {
  set elsewhere [dict get $misplaced $side]
  check top_pin_sides [expr {![llength $elsewhere]}] \
    "[dict get $count $side] pins of [dict get $sides $side] on the $side edge, [llength $elsewhere] elsewhere [lrange $elsewhere 0 3]"
}
check top_pin_sides [expr {[dict get $count none] == 0}] \
  "every signal port has a planned edge, [dict get $count none] not [lrange [dict get $misplaced none] 0 3]"
check top_pin_sides [expr {![llength $outside]}] [format "south and north pins between S3 and S4 (x %.3f to %.3f um), %d outside %s" \
  [um $centre_west] [um $centre_east] [llength $outside] [lrange $outside 0 3]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stop at M7. Only the power grid and the grid's resistance name M8
# and M9 among the top's flow files.
set top_level [[$tech findLayer M7] getRoutingLevel]
set highest 0
foreach layer [dict keys $layers] {
  set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
}
check top_routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), want M7"
check top_routing_layers [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "database signal layers end at level [$block getMaxRoutingLayer], want $top_level (M7)"
check top_routing_layers [expr {$highest <= $top_level}] "pins on [lsort [dict keys $layers]], at most M7"

set naming {}
foreach path [lsort [glob [file join $::env(CHECK_FLOW) *.tcl] [file join $::env(CHECK_FLOW) *.mk]]] {
  if {[file tail $path] eq "pdn.tcl"} {
    continue
  }
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {\mM[89]\M} $line] && ![regexp {^\s*(#|set_layer_rc )} $line]} {
      lappend naming "[file tail $path]:$number"
    }
  }
  close $file
}
check top_routing_layers [expr {![llength $naming]}] "lines that name M8 or M9 beside the power grid: [llength $naming] [lrange $naming 0 3]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set plain 0
set unscanned {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
    if {![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
      lappend unscanned [$inst getName]
    }
  }
}
check top_scan_flops [expr {![llength $unscanned]}] \
  "$plain plain flops, [llength $unscanned] outside SCAN_EXCLUDE ($::env(SCAN_EXCLUDE)) [lrange $unscanned 0 3]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Synthesized cells, before the scan swap, over the floorplan's placeable area
proc report_value {path key} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s+(\[0-9.\]+)\$" $text -> value]} {
    error "$path has no $key"
  }
  return $value
}
set cell_area [report_value $::env(CHECK_CELLS) cell_area_um2]
set placeable [report_value $::env(CHECK_AREA) placeable_area_um2]
set utilization [expr {100.0 * $cell_area / $placeable}]
check utilization_top [expr {abs($utilization - 52.0) <= 3.0}] \
  [format "utilization %.1f%% (%.0f um2 over %.0f um2), want 52 +- 3" $utilization $cell_area $placeable]

dict for {key missed} $keys {
  if {$key in $open_items && !$missed} {
    puts "FAIL  every item of $key passes, but it is still listed as open"
    incr failures
  }
}

puts "$failures failed"
if {$failures} {
  exit 1
}
