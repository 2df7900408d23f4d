# ============================================================================
# check_floorplan.tcl  Tile floorplan and scan readiness against the plan
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline, against the flow's settings
# ----------------------------------------------------------------------------

set die_um  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same_die 1
set same_core 1
foreach have $die_um want $::env(DIE_AREA) {
  if {abs($have - $want) > 0.001} { set same_die 0 }
}
foreach have $core_um want $::env(CORE_AREA) {
  if {abs($have - $want) > 0.001} { set same_core 0 }
}
check $same_die  "die is DIE_AREA ($::env(DIE_AREA))"
check $same_core "core is CORE_AREA ($::env(CORE_AREA))"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The plan sizes the core as the first synthesis' cell area at 60%. Placed
# utilization counts every cell but taps and fill, over the core.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set stat [open $::env(CHECK_SYNTH_AREA)]
foreach {-> synth_area} [regexp -all -inline {Chip area for top module '[^']*': ([0-9.]+)} [read $stat]] {}
close $stat
set starting [expr {100.0 * $synth_area / $core_area}]
check [expr {$starting >= 58.0 && $starting <= 62.0}] \
  [format "starting utilization %.1f%% (synthesis %.0f um2 over core %.0f um2), 60%% +- 2" \
    $starting $synth_area $core_area]

set cell_area 0.0
set outside 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  # Centres, since global placement is not yet legal
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    incr outside
  }
}
set placed [expr {100.0 * $cell_area / $core_area}]

# Above 70% the tile is unlikely to route on M2 to M5
check [expr {$placed <= 70.0}] [format "placed utilization %.1f%%, at most 70%%" $placed]

# ----------------------------------------------------------------------------
# Keep-outs and macros
# ----------------------------------------------------------------------------

# The tile holds no macro, so it needs no halo or orientation rule
check [expr {[llength $macros] == 0}] "no macro in the tile ([llength $macros] found)"
check [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
check [expr {$outside == 0}] "every placed cell centred inside the core ($outside outside)"
check [expr {[llength [$block getBlockages]] == 0}] \
  "no placement blockage ([llength [$block getBlockages]] found)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin on M4 at the west edge, on a track. Broadcast and shifts in the
# south third, weights in the middle third, beams and sums in the north third.
set height [um [$die dy]]
set m4_offset 0.012
set m4_pitch  0.048
set wrong_edge {}
set wrong_layer {}
set off_track {}
set wrong_part {}
set ys {}
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_edge $name
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[$box xMin] != [$die xMin]} { lappend wrong_edge $name }
  if {$layer ne "M4"} { lappend wrong_layer $name }
  set track [expr {($y - $m4_offset) / $m4_pitch}]
  if {abs($track - round($track)) > 0.01} { lappend off_track $name }
  lappend ys $y
  dict set pin_y $name $y
}

# Broadcast below the weights, which keep the SRAM read port's 0.288 um
# pitch, the clock between them, then shifts, reset and scan, and the beams
# in the north third
set weight_low  [dict get $pin_y {wgt_data[0]}]
set weight_high [dict get $pin_y {wgt_data[127]}]
set bad_pitch {}
for {set bit 1} {$bit < 128} {incr bit} {
  set step [expr {[dict get $pin_y "wgt_data\[$bit\]"] - [dict get $pin_y "wgt_data\[[expr {$bit - 1}]\]"]}]
  if {abs($step - 0.288) > 0.001} { lappend bad_pitch "wgt_data\[$bit\]" }
}
set broadcast_high 0.0
dict for {name y} $pin_y {
  if {[regexp {^bc_} $name]} { set broadcast_high [expr {max($broadcast_high, $y)}] }
}
dict for {name y} $pin_y {
  set part [expr {int(3 * $y / $height)}]
  if {[regexp {^bc_} $name] && $y >= $weight_low} { lappend wrong_part $name }
  if {$name eq "core_clk" && ($y <= $broadcast_high || $y >= $weight_low)} { lappend wrong_part $name }
  if {[regexp {^(shift|scan_|core_rst)} $name] && ($y <= $weight_high || $part == 2)} { lappend wrong_part $name }
  if {[regexp {^(beam_|esum_)} $name] && $part != 2} { lappend wrong_part $name }
}
check [expr {![llength $wrong_edge]}]  "pins on the west edge ([llength $wrong_edge] elsewhere: [lrange $wrong_edge 0 4])"
check [expr {![llength $wrong_layer]}] "pins on M4 ([llength $wrong_layer] on other layers: [lrange $wrong_layer 0 4])"
check [expr {![llength $off_track]}]   "pins on M4 tracks ([llength $off_track] off track: [lrange $off_track 0 4])"
check [expr {![llength $wrong_part]}]  "pin groups in their parts of the edge ([llength $wrong_part] misplaced: [lrange $wrong_part 0 4])"
check [expr {![llength $bad_pitch]}]   "weight pins at the SRAM pin pitch of 0.288 um ([llength $bad_pitch] off: [lrange $bad_pitch 0 4])"
set ys [lsort -real $ys]
set closest 1e9
for {set i 1} {$i < [llength $ys]} {incr i} {
  set closest [expr {min($closest, [lindex $ys $i] - [lindex $ys [expr {$i - 1}]])}]
}
check [expr {$closest >= 0.095}] [format "pins at least two M4 tracks (0.096 um) apart (closest %.3f um)" $closest]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

foreach port {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  check [expr {[$block findBTerm $port] ne "NULL"}] "scan port $port"
}

# Every flop must have a scan twin, and every clock gate's test enable must
# come from scan_en, so that shift opens all gates.
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set from $iterm }
    }
    if {$from eq "" || ![regexp {^BUF} [[[$from getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
  return ""
}

set no_twin {}
set scan_flops 0
set flops 0
set gates 0
set free_gates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![regexp {^DFFHQN} $name]} {
    lappend no_twin [$inst getName]
  }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^SDF} $name]} { incr scan_flops }
  if {[regexp {^ICG} $name]} {
    incr gates
    if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend free_gates [$inst getName]
    }
  }
}
check [expr {![llength $no_twin]}] "every flop has a scan twin ([llength $no_twin] without: [lrange $no_twin 0 4])"
check [expr {![llength $free_gates]}] "every clock gate's SE comes from scan_en ($gates gates, [llength $free_gates] not: [lrange $free_gates 0 4])"

# Chains, once stitched: scan_in[c] reaches scan_out[c] through SI and QN
# and the port buffers, and the four chains hold every flop.
if {$scan_flops == 0} {
  puts "note  chains are not stitched yet: $flops flops, about [expr {($flops + 3) / 4}] a chain"
} else {
  # The next SI pin on a net, or the port that ends the chain, searched
  # through the buffer trees that hang on the net
  proc chain_step {net} {
    set queue [list $net]
    set buffers {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list SI [$iterm getInst]]
        }
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      if {![llength $queue]} {
        set queue $buffers
        set buffers {}
      }
    }
    return [list none ""]
  }

  set chained 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= $flops} {
      lassign [chain_step $net] kind found
      if {$kind eq "SI"} {
        set next [[$found findITerm QN] getNet]
        incr length
      } else {
        set next "NULL"
        set ends $found
      }
      set net $next
    }
    check [expr {$ends eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in to scan_out ($length flops, ends at '$ends')"
    incr chained $length
  }
  check [expr {$chained == $flops}] "chains hold every flop ($chained of $flops)"
}

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------

# Signal routes stop at M5, as the flow sets and the database holds
set m5 [[$tech findLayer M5] getRoutingLevel]
check [expr {$::env(MAX_ROUTING_LAYER) eq "M5"}] "flow routes signals up to M5 (MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"
check [expr {[$block getMaxRoutingLayer] == $m5}] "database routing layers end at M5 (level [$block getMaxRoutingLayer])"

set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $m5} { incr high_supply }
    }
  }
}
check [expr {$high_supply == 0}] "no supply wire above M5 ($high_supply found)"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  check [expr {[llength $layers] && [lsort -unique $layers] eq "M5"}] "$supply pins are M5 straps ([llength $layers] shapes on [lsort -unique $layers])"
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {![llength $unconnected]}] "every supply pin on a supply net ([llength $unconnected] open: [lrange $unconnected 0 4])"

puts "$failures failed"
if {$failures} {
  exit 1
}
