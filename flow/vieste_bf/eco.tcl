# ============================================================================
# eco.tcl  Clock, slew and hold repair of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_db $source/6_final.odb

# The committed constraints, so that the port budgets count from this
# layout's mean clock arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(VBF_TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Sign-off's own extraction of the routed base, so that every decision below
# is taken on the parasitics that sign-off reads
foreach {corner name} {slow SS fast FF} {
  set spef $::env(ECO_SPEF)/$name.spef
  if {![file exists $spef]} {
    utl::error FLW 967 "No extracted parasitics at $spef."
  }
  read_spef -corner $corner $spef
}

proc vbf_slack_line {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
vbf_slack_line "Before the ECO"

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc vbf_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc vbf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc vbf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc vbf_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Clock latency of a pin at SS, midway between early and late, as the port
# budgets count it
proc vbf_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

proc vbf_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Bays: the core between tile columns that holds rows
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vbf_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set core [$block getCoreArea]
set bays {}
set left [$core xMin]
foreach tile $tiles {
  if {[lindex $tile 0] - $left > 5 * $dbu} {
    lappend bays [list $left [lindex $tile 0]]
  }
  set left [lindex $tile 1]
}
lappend bays [list $left [$core xMax]]

proc vbf_bay {x} {
  set index 0
  set best 0
  set distance ""
  foreach bay $::bays {
    lassign $bay low high
    set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance eq "" || $gap < $distance} {
      set best $index
      set distance $gap
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Measurements on the routed base
# ----------------------------------------------------------------------------

# Every edit below is planned from the routed timing first, because an
# edited net loses its extracted parasitics.
set all_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sum 0.0
dict for {pin corners} $all_latencies {
  set sum [expr {$sum + [dict get $corners slow]}]
}
set mean [expr {$sum / [dict size $all_latencies] * 1e12}]

set port_registers {}
set inputs [get_ports {smp_* wt_* bm_tready}]
set outputs [get_ports {smp_tready wt_ready bm_t*}]
foreach side [list [list -from $inputs] [list -to $outputs]] {
  foreach path [find_timing_paths {*}$side -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] [$inst findITerm CLK]
      }
    }
  }
}

set offsets {}
dict for {name iterm} $port_registers {
  dict set offsets $name [expr {[vbf_latency [vbf_pin $iterm]] - $mean}]
}
set values [lsort -real [dict values $offsets]]
utl::info FLW 968 [format "Port registers: %d, %.1f to %+.1f ps from the mean of all registers (%.1f ps at SS)" \
  [dict size $offsets] [lindex $values 0] [lindex $values end] $mean]

# Clock pins over the slew limit, with a margin for the typical corner,
# which reads about 5% less than SS
set clock_slew_limit 55.0
set hot_leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [vbf_slew $pin] <= $clock_slew_limit} {
    continue
  }
  set net [$iterm getNet]
  dict set hot_leaves [$net getName] $net
}

# Cell pins within 10% of the Liberty's 320 ps, by net. The tile's model
# has no slew limit on its pins.
set slew_limit 290.0
set hot_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[[$iterm getInst] getMaster] isBlock] ||
      [vbf_slew $pin] <= $slew_limit} {
    continue
  }
  dict set hot_nets [$net getName] $net
}

# Tile input pins over 240 ps at SS, by net. The tile's model carries no
# slew limit, but each input reaches its first cell inside the tile over up
# to 39 um of the tile's own wire, where the cell's 320 ps applies. The
# routed top read up to 2.1 ns there in flat timing, on the broadcast bus
# that one inverter carries over two tile pairs and on the scan inputs that
# run from the west edge to the far tiles.
set tile_pin_limit 240.0
set hot_tile_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [vbf_slew [vbf_pin $iterm]] <= $tile_pin_limit} {
      continue
    }
    dict set hot_nets [$net getName] $net
    incr hot_tile_pins
  }
}
# Output ports over the margin, or on a net with a cell pin over it. Sign-off
# sets no limit at a port, but the block beyond reads the port's slew at a
# cell of its own.
set hot_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[vbf_slew [get_ports [$bterm getName]]] > $slew_limit || [dict exists $hot_nets [$net getName]]} {
    dict set hot_ports [$bterm getName] $bterm
  }
}
utl::info FLW 969 "Over the margins: [dict size $hot_leaves] clock leaf nets, [dict size $hot_nets] signal nets, $hot_tile_pins of them tile input pins, [dict size $hot_ports] output ports."

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The global router follows every edit from here, so that the changed nets
# get guides for detailed routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets that lose or gain a pin, or change their rule, are routed again
set changed {}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds each port register within 50 ps of the mean clock arrival
# of all registers at every corner. The routed base reads up to 64 ps late at
# SS on the leaves of bay 1 south, behind their two leaf delay buffers. Such
# a leaf takes its clock from a net higher up its buffer chain, all its pins
# together, so that the paths among them keep their timing. The level chosen
# is the lowest that brings the leaf within 25 ps of the mean, where the
# setup slack into the leaf keeps 10 ps beyond the gain. Hold from the leaf
# to other registers is repaired below.
set port_window 20.0
set leaves {}
dict for {name offset} $offsets {
  if {$offset > $port_window} {
    set net [[dict get $port_registers $name] getNet]
    dict set leaves [$net getName] $net
  }
}

set raised {}
set moved 0
set removed 0
set refused 0
dict for {leaf net} $leaves {
  set high -1e9
  set low 1e9
  set room 1e9
  foreach iterm [vbf_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $offsets [$inst getName]]} {
      set high [expr {max($high, [dict get $offsets [$inst getName]])}]
      set low [expr {min($low, [dict get $offsets [$inst getName]])}]
    }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set room [expr {min($room, [get_property [get_pins [$inst getName]/D] slack_max])}]
    }
  }
  set room [expr {$room - 10.0}]

  set below [vbf_latency [vbf_pin [vbf_driver $net]]]
  set upper_net $net
  set best ""
  while {$best eq ""} {
    set buffer [[vbf_driver $upper_net] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [string match clock_bay* [$buffer getName]]} {
      break
    }
    set upper_net [[$buffer findITerm A] getNet]
    set upper [vbf_driver $upper_net]
    if {$upper eq ""} {
      break
    }
    # A leaf is raised only onto a net that a buffer drives. A clock gate's
    # output drives the one buffer at the root of its tree, and the leaf's
    # pins hung on it would take the gate's slow edge.
    if {![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set gain [expr {$below - [vbf_latency [vbf_pin $upper]]}]
    if {$gain > $room || $low - $gain < -$port_window - 20.0} {
      incr refused
      break
    }
    if {$high - $gain <= $port_window + 5.0} {
      set best $upper_net
    }
  }
  if {$best eq ""} {
    continue
  }
  set dead [[vbf_driver $net] getInst]
  foreach iterm [vbf_loads $net] {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  dict set changed [$best getName] $best
  dict set raised $leaf $best

  # The delay buffers left without a load go. The walk up the chain stops at
  # the driver of the net that the leaf now takes, which has loads and may be
  # a clock gate, with no Y pin.
  while {[string match BUF* [[$dead getMaster] getName]]
         && ![llength [vbf_loads [[$dead findITerm Y] getNet]]]} {
    set input [[$dead findITerm A] getNet]
    set output [[$dead findITerm Y] getNet]
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $output
    incr removed
    set driver [vbf_driver $input]
    if {$driver eq ""} {
      break
    }
    set dead [$driver getInst]
  }
}
utl::info FLW 970 "Port registers: [dict size $leaves] late leaves, $moved clock pins raised, $removed delay buffers removed, $refused leaves refused for slack."

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A leaf whose clock pins spread over 60 to 90 um of rows reads up to 88 ps
# of slew at TT against 60. The half of its pins farther from the driver
# moves to a copy of the driver at their centre, fed from the same net, so
# that their latency stays close to the rest. A driver fed by a clock gate
# is sized up instead, because copies had loaded the weight port's ICGx2
# with seven leaves at 76 ps of slew.
set leaf_upsizes {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set copies 0
set upsized 0
dict for {name net} $hot_leaves {
  if {[dict exists $raised $name]} {
    set net [dict get $raised $name]
    set name [$net getName]
  }
  set driver [vbf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set feed_net [[$inst findITerm A] getNet]
  set feed [expr {$feed_net eq "NULL" ? "" : [vbf_driver $feed_net]}]
  if {$feed eq "" || ![regexp {^(BUF|INV)} [[[$feed getInst] getMaster] getName]]} {
    set master [[$inst getMaster] getName]
    if {[dict exists $leaf_upsizes $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $leaf_upsizes $master]]
      dict set changed $name $net
      incr upsized
    }
    continue
  }
  lassign [vbf_xy $driver] dx dy
  set loads {}
  foreach iterm [vbf_loads $net] {
    lassign [vbf_xy $iterm] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {![llength $far]} {
    continue
  }
  set sx 0
  set sy 0
  foreach load $far {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  # A second round may split a copy again: each name is taken once
  set suffix _split
  for {set round 2} {[$block findInst [$inst getName]$suffix] ne "NULL" ||
                     [$block findNet ${name}$suffix] ne "NULL"} {incr round} {
    set suffix _split$round
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}$suffix]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $leaf
  foreach load $far {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $leaf
  }
  dict set changed $name $net
  incr copies
}
utl::info FLW 971 "Clock leaves: $copies drivers copied to the far half of their pins, $upsized fed by a clock gate sized up."

# ----------------------------------------------------------------------------
# Long signal nets
# ----------------------------------------------------------------------------

# M6 over a tile pair has no row beneath it for a repeater, and its routed
# wire reads about 50 ohm and 0.5 fF a micron with the grid around it. Pins
# of one bay that spread over more than 40 um of rows are split into groups,
# each behind a buffer at its centre.
#
# The deck forbids M6 and M7 wires of an even multiple of the minimum width
# (M6.W.3, M7.W.3), which the clock trunk's double width broke at its wire
# ends. The trunk is three tracks wide here, with the wide-wire spacing of
# 72 nm, and is routed again.
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach layer {M6 M7} {
  set rule [$trunk_rule getLayerRule [$tech findLayer $layer]]
  $rule setWidth [expr {3 * [[$tech findLayer $layer] getWidth]}]
  $rule setSpacing [expr {int(0.072 * $dbu)}]
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    dict set changed [$net getName] $net
  }
}

# Rows exist only in the bays, and beside the SRAMs only in bay 0's west
# strip and bay 3's middle: a repeater meant for the SRAM band sat up to
# 240 um from its place after legalization. Each new buffer goes to the
# nearest point of a row instead.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= 4 * $dbu} {
    lappend row_segments [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

# The strips of rows below and above the weight SRAMs, which every bay has
set sram_low ""
set sram_high ""
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sram_low [expr {$sram_low eq "" ? [$box yMin] : min($sram_low, [$box yMin])}]
    set sram_high [expr {$sram_high eq "" ? [$box yMax] : max($sram_high, [$box yMax])}]
  }
}
set row_box [[lindex [$block getRows] 0] getBBox]
set strip_height [expr {[$row_box yMax] - [$row_box yMin]}]

proc vbf_band {y} {
  if {$y + $::strip_height <= $::sram_low} {
    return south
  }
  if {$y >= $::sram_high} {
    return north
  }
  return middle
}

# The nearest point of a row, in the given strip if one is named
proc vbf_snap {x y {band ""}} {
  set best ""
  foreach segment $::row_segments {
    lassign $segment low high row_y
    if {$band ne "" && [vbf_band $row_y] ne $band} {
      continue
    }
    set sx [expr {min(max($x, $low + $::dbu / 2), $high - 3 * $::dbu / 2)}]
    set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $row_y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "No row in the $band strip."
  }
  return [lrange $best 1 2]
}

proc vbf_buffer {net loads cell x y {band ""}} {
  lassign [vbf_snap $x $y $band] x y
  set pins [lmap iterm $loads { vbf_pin $iterm }]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -buffer_name slew_buffer -net_name slew_net \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  return [[lindex $loads 0] getNet]
}

proc vbf_split {net} {
  set driver [vbf_driver $net]
  lassign [vbf_xy $driver] dx dy
  set loads {}
  foreach iterm [vbf_loads $net] {
    lassign [vbf_xy $iterm] x y
    lappend loads [list $y $x $iterm]
  }
  set groups {}
  set group {}
  set low ""
  foreach load [lsort -real -index 0 $loads] {
    if {$low ne "" && [lindex $load 0] - $low > 40 * $::dbu} {
      lappend groups $group
      set group {}
      set low ""
    }
    if {$low eq ""} {
      set low [lindex $load 0]
    }
    lappend group $load
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    return 0
  }
  set nearest ""
  set best ""
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 0]}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $group
    }
    lappend centres [list $group $x $y]
  }
  set added 0
  foreach centre $centres {
    lassign $centre group x y
    if {$group eq $nearest} {
      continue
    }
    vbf_buffer $net [lmap load $group { lindex $load 2 }] BUFx6f_ASAP7_75t_L $x $y
    incr added
  }
  return $added
}

# A net whose pins lie in other bays is repeated bay by bay. A repeater at
# the far edge of each bay on the way drives the wire over the next tile
# pair, and one at the near edge of each bay beyond drives that bay's pins
# and its far-edge repeater, so that no stage runs more than one tile pair
# or one bay, about 88 um. The stages keep the default width: M6 over the
# tile pairs ends near full, and global routing stopped on a wide rule for
# 551 nets (GRT-0229). A driver whose pins all lie in its own bay, and that
# no group split relieves, is sized up a step.
set upsizes {
  INVx4_ASAP7_75t_L INVx6_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L
  INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L
  INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
  INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
proc vbf_upsize {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::upsizes $name]} {
    return 0
  }
  set master [[ord::get_db] findMaster [dict get $::upsizes $name]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# A repeater that drives the given loads, and the instance it became
proc vbf_repeater {net loads x y band} {
  set branch [vbf_buffer $net $loads BUFx12f_ASAP7_75t_L $x $y $band]
  return [[vbf_driver $branch] getInst]
}

# A stage from one bay to the next over a tile pair, between two repeaters
# of an earlier round, read up to 1.15 ns at its far end (run top_eco4), in
# two ways. Where one repeater stood in a row beside the SRAMs and the other
# in a strip, the stage ran about 160 um. Where both stood in the south
# strip at the height of the broadcast pins, the wire found no free track
# there and went round the tiles' top edge, about 360 um for 92. The
# repeaters of such a stage move to the edges of their bays that face each
# other, in one strip: the strip of the end that stands in one, and for a
# wire that went round, the other strip. The stage then runs one tile pair,
# and each moved repeater's other wire runs within its bay. Every stage
# over a tile pair between two repeaters in different strips, or with one
# beside the SRAMs, moves so, over the margins or not: one such stage of the
# second round, under them before the third, read 367 ps after it (run
# top_eco5).
proc vbf_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) +
                          abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
              $op == $::odb::dbWireDecoder_SHORT} {
      set previous ""
    }
  }
  return $length
}

proc vbf_edge {inst toward} {
  set bay [lindex $::bays [vbf_bay [lindex [vbf_xy [$inst findITerm A]] 0]]]
  return [expr {$toward < [lindex $bay 0] ? [lindex $bay 0] + $::dbu : [lindex $bay 1] - 2 * $::dbu}]
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# A port's net over the margins gets a buffer at the nearest point of a row
# to its port. An input's buffer drives every load and an output's drives
# the port, so that the wire behind it has a cell at both ends and is
# repeated below like any other. The tile chains' scan ports are wired from
# the west edge to tiles up to 190 um away. On the routed base of 37633e5,
# scan_out[25] read 324 ps at its port, 165 um from its last repeater.
proc vbf_port_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_inputs 0
foreach name [dict keys $hot_nets] {
  set net [dict get $hot_nets $name]
  set bterms [$net getBTerms]
  if {![llength $bterms] || [vbf_driver $net] ne ""} {
    continue
  }
  lassign [vbf_port_xy [lindex $bterms 0]] x y
  set inner [vbf_buffer $net [vbf_loads $net] BUFx12f_ASAP7_75t_L $x $y]
  dict unset hot_nets $name
  dict set hot_nets [$inner getName] $inner
  dict set changed $name $net
  dict set changed [$inner getName] $inner
  incr port_inputs
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {port bterm} $hot_ports {
  set net [$bterm getNet]
  set base [string map {[ _ ] {}} $port]_port
  set suffix ""
  for {set round 2} {[$block findInst ${base}_buffer$suffix] ne "NULL" ||
                     [$block findNet ${base}$suffix] ne "NULL"} {incr round} {
    set suffix _$round
  }
  lassign [vbf_port_xy $bterm] x y
  lassign [vbf_snap $x $y] x y
  set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer$suffix]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set outer [odb::dbNet_create $block ${base}$suffix]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  dict set hot_nets [$net getName] $net
  dict set changed [$net getName] $net
  dict set changed [$outer getName] $outer
}
utl::info FLW 975 "Port nets: [expr {$port_inputs + [dict size $hot_ports]}] buffers beside their ports, $port_inputs of them on inputs."

set stages $hot_nets
foreach net [$block getNets] {
  if {[string match slew_net* [$net getName]]} {
    dict set stages [$net getName] $net
  }
}
set crossings {}
set crossing_moves 0
dict for {name net} $stages {
  set hot [dict exists $hot_nets $name]
  set driver [vbf_driver $net]
  set loads [vbf_loads $net]
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set ends [list [$driver getInst] [[lindex $loads 0] getInst]]
  if {[[[lindex $ends 0] getMaster] isBlock] || [[[lindex $ends 1] getMaster] isBlock]} {
    continue
  }
  lassign [vbf_xy $driver] dx dy
  lassign [vbf_xy [lindex $loads 0]] lx ly
  if {[vbf_bay $dx] == [vbf_bay $lx]} {
    continue
  }
  set direct [expr {abs($dx - $lx) + abs($dy - $ly)}]
  set routed [vbf_wire_length $net]
  lassign [list [vbf_band $dy] [vbf_band $ly]] first second
  if {!$hot && ($first eq $second || ![string match slew_buffer* [[lindex $ends 0] getName]] ||
                ![string match slew_buffer* [[lindex $ends 1] getName]])} {
    continue
  }
  if {$first eq $second && $first ne "middle"} {
    if {$routed <= 1.5 * $direct} {
      continue
    }
    set band [expr {$first eq "south" ? "north" : "south"}]
  } elseif {$first ne "middle"} {
    set band $first
  } elseif {$second ne "middle"} {
    set band $second
  } else {
    set mean [expr {($dy + $ly) / 2}]
    set band [expr {$mean - $sram_low < $sram_high - $mean ? "south" : "north"}]
  }
  set moved_here 0
  foreach inst $ends other [list $lx $dx] y [list $dy $ly] {
    if {![string match slew_buffer* [$inst getName]] || ($first ne $second && [vbf_band $y] eq $band)} {
      continue
    }
    set height [expr {$band eq "south" ? $sram_low - $strip_height : $sram_high + $strip_height}]
    lassign [vbf_snap [vbf_edge $inst $other] $height $band] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_here
  }
  utl::info FLW 977 [format "Crossing %s: %s to %s, %.0f um routed for %.0f um, %d repeaters to the %s strip." \
    $name [[lindex $ends 0] getName] [[lindex $ends 1] getName] [expr {double($routed) / $dbu}] \
    [expr {double($direct) / $dbu}] $moved_here $band]
  if {$moved_here} {
    lappend crossings $name
    incr crossing_moves $moved_here
  }
}
foreach name $crossings {
  dict set changed $name [dict get $stages $name]
  if {[dict exists $hot_nets $name]} {
    dict unset hot_nets $name
  }
}
utl::info FLW 978 "Crossing stages: [llength $crossings] stages, $crossing_moves repeaters moved."

set repeaters 0
set group_buffers 0
set upsized 0
dict for {name net} $hot_nets {
  set driver [vbf_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [vbf_xy $driver] dx dy
  set home [vbf_bay $dx]
  set remote {}
  foreach iterm [vbf_loads $net] {
    lassign [vbf_xy $iterm] x y
    set bay [vbf_bay $x]
    if {$bay != $home} {
      dict lappend remote $bay $iterm
    }
  }
  set acted 0
  foreach step {-1 1} {
    # The bays on this side, out to the farthest that holds a pin
    set far ""
    set sy 0
    set count 0
    dict for {bay loads} $remote {
      if {($bay - $home) * $step > 0} {
        if {$far eq "" || ($bay - $far) * $step > 0} {
          set far $bay
        }
        foreach iterm $loads {
          set sy [expr {$sy + [lindex [vbf_xy $iterm] 1]}]
          incr count
        }
      }
    }
    if {$far eq ""} {
      continue
    }
    # Every repeater of a side sits at the mean height of its pins, in the
    # strip of rows nearer to it. Beside the SRAMs only bay 0 and bay 3 have
    # rows, and a stage between such a row and a strip of the next bay ran
    # about 160 um and read up to 0.5 ns (run top_eco4).
    set y [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, $sy / $count))}]
    set band [vbf_band $y]
    if {$band eq "middle"} {
      set band [expr {$y - $sram_low < $sram_high - $y ? "south" : "north"}]
    }
    # Built from the far end: near-edge and far-edge repeaters of each bay
    set next ""
    for {set bay $far} {($bay - $home) * $step > 0} {incr bay [expr {-$step}]} {
      lassign [lindex $bays $bay] low high
      if {$next ne ""} {
        set x [expr {$step > 0 ? $high - 2 * $dbu : $low + $dbu}]
        set next [vbf_repeater $net [list [$next findITerm A]] $x $y $band]
        incr repeaters
      }
      set loads {}
      if {[dict exists $remote $bay]} {
        set loads [dict get $remote $bay]
      }
      if {$next ne ""} {
        lappend loads [$next findITerm A]
      }
      set x [expr {$step > 0 ? $low + $dbu : $high - 2 * $dbu}]
      set next [vbf_repeater $net $loads $x $y $band]
      incr repeaters
      incr group_buffers [vbf_split [[$next findITerm Y] getNet]]
    }
    # The home bay's far-edge repeater, unless the driver stands at that edge
    lassign [lindex $bays $home] low high
    set x [expr {$step > 0 ? $high - 2 * $dbu : $low + $dbu}]
    if {abs($dx - $x) > 5 * $dbu} {
      vbf_repeater $net [list [$next findITerm A]] $x $y $band
      incr repeaters
    }
    set acted 1
  }
  if {$acted} {
    dict set changed $name $net
  }
  set split [vbf_split $net]
  incr group_buffers $split
  if {!$acted && !$split && ![[[$driver getInst] getMaster] isBlock]} {
    incr upsized [vbf_upsize [$driver getInst]]
  }
}
utl::info FLW 972 "Signal nets: $repeaters repeaters at bay edges, $group_buffers behind split groups, $upsized drivers sized up."

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The raised leaves launch 30 to 45 ps earlier into registers of other
# leaves. Nets edited above have lost their extraction and are timed
# without wire, which reads their clock pins early and their data late.
set_dont_use $::env(DONT_USE_CELLS)
vbf_slack_line "After the edits"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
vbf_slack_line "After hold repair"

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# Cells already in place stay where they are, so that only new, moved and
# resized cells move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
# Where a new cell finds no free site among the locked ones (three hold
# buffers in round 3 of run top_feeder, DPL-0036), the cells within 10 um
# of every new or changed cell are freed and legalization runs again. Every
# signal wire is routed again below, so a moved neighbour costs no more.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 981 "ECO: legalization with every old cell locked failed ($message), neighbours freed."
  set bin [expr {10 * $dbu}]
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      dict set moving "[expr {$x / $bin}] [expr {$y / $bin}]" 1
    }
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $moving "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        break
      }
    }
  }
  utl::info FLW 982 "ECO: $freed neighbouring cells freed for legalization."
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of every new or moved cell, and every net that gained or lost a pin,
# are routed again globally
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  dict set touched $name $net
}
utl::info FLW 961 "ECO: [dict size $touched] nets to route again."

global_route -end_incremental

# The changed nets' input pins on global routing's estimate, before the
# detailed route: the figure on which this round is judged
estimate_parasitics -global_routing
set estimates {}
dict for {name net} $touched {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [vbf_loads $net] {
    lappend estimates [list [vbf_slew [vbf_pin $iterm]] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set estimates [lsort -real -decreasing -index 0 $estimates]
utl::info FLW 976 [format "Global routing estimate: %d input pins of changed nets, %d at 290 ps or more at SS, worst %s" \
  [llength $estimates] [llength [lmap e $estimates { if {[lindex $e 0] >= 290.0} { set e } else { continue } }]] \
  [join [lmap e [lrange $estimates 0 9] { format "%s %.0f" [lindex $e 1] [lindex $e 0] }] ", "]]

# Detailed routing over the old wires stopped 26 minutes in with DRT-1231 on
# the scan enable pin of a flop that no edit had touched or neighboured. All
# signal wires go, and the router starts from the guides. A round that
# changed nothing keeps the wires that it read.
if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  utl::info FLW 980 "ECO: no edit, the routing stays as it was."
}

# The routed database before fill, from which the last steps can be run again
file mkdir $target
write_db $target/5_2_route.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $target
write_db $target/6_1_fill.odb
write_sdc -no_timestamp $target/6_1_fill.sdc
if {[file normalize $source] ne [file normalize $target]} {
  file copy -force $source/5_route.sdc $target/5_route.sdc
}
