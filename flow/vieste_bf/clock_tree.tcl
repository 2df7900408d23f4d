# ============================================================================
# clock_tree.tcl  Core clock trunk, bay drivers and register taps
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bays
# ----------------------------------------------------------------------------

# Cells stand only in the five bays between the tile pairs and at both ends
set edges [list [$core xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vbf_tile"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
lappend edges [$core xMax]
set edges [lsort -integer $edges]

set ::vbf_bays {}
for {set index 0} {$index < [llength $edges]} {incr index 2} {
  set low  [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  if {$high - $low > 4 * $dbu} {
    lappend ::vbf_bays [list $low $high]
  }
}
if {[llength $::vbf_bays] != 5} {
  utl::error FLW 940 "Expected five bays, found [llength $::vbf_bays]."
}

proc vbf_bay {x} {
  set best 0
  set distance ""
  set index 0
  foreach bay $::vbf_bays {
    lassign $bay low high
    set away [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance eq "" || $away < $distance} {
      set best $index
      set distance $away
    }
    incr index
  }
  return $best
}

proc vbf_inst_bay {inst} {
  set box [$inst getBBox]
  return [vbf_bay [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Bays without a column of rows between their SRAMs hold cells only in the
# strips above and below them. Each strip is a region with its own tap, so
# that no tree below a tap reaches over the 84 um SRAMs.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set ::vbf_split {}
for {set bay 0} {$bay < [llength $::vbf_bays]} {incr bay} {
  lassign [lindex $::vbf_bays $bay] low high
  set column 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $middle && [$box yMax] >= $middle && [$box xMax] > $low && [$box xMin] < $high} {
      set column 1
    }
  }
  lappend ::vbf_split [expr {!$column}]
}

proc vbf_regions {bay} {
  if {[lindex $::vbf_split $bay]} {
    return [list ${bay}s ${bay}n]
  }
  return [list $bay]
}

proc vbf_inst_region {inst} {
  set bay [vbf_inst_bay $inst]
  if {![lindex $::vbf_split $bay]} {
    return $bay
  }
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {2 * $y < [$core yMin] + [$core yMax] ? "${bay}s" : "${bay}n"}]
}

proc vbf_new_inst {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc vbf_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
set sram_pins {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "vbf_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match fake* $master]} {
    lappend sram_pins $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 941 "Expected eight tile clock pins on core_clk, found [llength $tile_pins]."
}

# ----------------------------------------------------------------------------
# Clock gates, one for each bay they serve
# ----------------------------------------------------------------------------

# Each gate's registers can lie in several regions. A region's own copy of
# the gate lets every region's tree end at its own registers, balanced with
# the others.
set gates {}
foreach iterm $registers {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set ::vbf_gate_clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_bay {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_bay [vbf_inst_region [$load getInst]] $load
    }
  }
  if {[dict size $by_bay] < 2 && [dict exists $by_bay [vbf_inst_region $gate]]} {
    continue
  }

  # The gate stays with its largest group, and moves there
  set largest ""
  dict for {bay loads} $by_bay {
    if {$largest eq "" || [llength $loads] > [llength [dict get $by_bay $largest]]} {
      set largest $bay
    }
  }
  foreach bay [dict keys $by_bay] {
    set loads [dict get $by_bay $bay]
    set insts {}
    foreach load $loads {
      lappend insts [$load getInst]
    }
    lassign [vbf_centroid $insts] x y
    if {$bay eq $largest} {
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      continue
    }
    set name "[string map {\\ {} [ _ ] {} . _} [$gate getName]]_bay$bay"
    set clone [vbf_new_inst [[$gate getMaster] getName] $name $x $y]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    [$clone findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    lappend registers [$clone findITerm CLK]
    incr ::vbf_gate_clones
  }
}
utl::info FLW 942 "Clock gates copied into other regions: $::vbf_gate_clones."

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. They are
# taken off here and hung on their bay's register tree once it is built.
set ::vbf_sram_pins {}
foreach iterm $sram_pins {
  lappend ::vbf_sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [vbf_inst_bay [$iterm getInst]]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The root stands at the south edge below the clock pin and drives the
# centre bay and one arm on each side. An arm crosses a tile pair to the
# next bay, feeds that bay, and crosses the next pair to the end bay. The
# trunk runs on M6 over the tiles, to drivers in the strip below the SRAMs.
# Every crossing starts from a repeater at the edge of the bay that it
# leaves and ends at the edge of the bay that it reaches, so that no stage
# is longer than a tile pair. Wire delay grows with the square of a stage's
# length and hardly changes with the corner, while a cell's delay at FF is
# about half its delay at SS. With two crossings of 120 um from bay centre
# to bay centre, the end bays, balanced at SS, came about 45 ps late at FF.
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set row [expr {round(0.27 * $dbu)}]
set strip_y [expr {[$core yMin] + 24 * $row}]
set root [vbf_new_inst BUFx24_ASAP7_75t_L clock_root [$pin xMin] [expr {[$core yMin] + 2 * $row}]]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk
set trunk_nets [list clock_trunk]

proc vbf_trunk_stage {name x y input} {
  set block [ord::get_db_block]
  set buffer [vbf_new_inst BUFx16f_ASAP7_75t_L $name $x $y]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  return $net
}

set inset [expr {3 * $dbu}]
set feeds [dict create 2 $trunk]
lassign [lindex $::vbf_bays 2] centre_low centre_high
foreach {arm near far} {west 1 0 east 3 4} {
  lassign [lindex $::vbf_bays $near] low high
  if {$arm eq "west"} {
    set leave [expr {$centre_low + $inset}]
    set reach [expr {$high - $inset}]
    set onward [expr {$low + $inset}]
  } else {
    set leave [expr {$centre_high - $inset}]
    set reach [expr {$low + $inset}]
    set onward [expr {$high - $inset}]
  }
  set y [expr {$strip_y + 4 * $row}]
  set span [vbf_trunk_stage clock_${arm}_leave $leave $y $trunk]
  set near_net [vbf_trunk_stage clock_$arm $reach $y $span]
  set far_net [vbf_trunk_stage clock_${arm}_onward $onward $y $near_net]
  lappend trunk_nets [$span getName] [$near_net getName] [$far_net getName]
  dict set feeds $near $near_net
  dict set feeds $far $far_net
}

# Double width and spacing while the top is routed. At three tracks with the
# wide-wire spacing, which the deck needs (M6.W.3, M7.W.3), global routing
# ended with 1,158 gcells over, on rows over the tile pairs in the south
# strip, so the ECO widens the trunk once the rest is routed.
set tech [ord::get_db_tech]
set widths {}
foreach layer {M6 M7} {
  lappend widths $layer [expr {2.0 * [[$tech findLayer $layer] getWidth] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $widths

set ::vbf_bay_nets {}
set ::vbf_tap_nets {}
set ::vbf_taps {}
for {set bay 0} {$bay < 5} {incr bay} {
  lassign [lindex $::vbf_bays $bay] low high
  set x [expr {($low + $high) / 2}]
  set driver [vbf_new_inst BUFx16f_ASAP7_75t_L clock_bay${bay}_driver $x $strip_y]
  [$driver findITerm A] connect [dict get $feeds $bay]
  set net [odb::dbNet_create $block clock_bay$bay]
  [$driver findITerm Y] connect $net
  lappend ::vbf_bay_nets clock_bay$bay

  # Tiles take the bay's clock first, ahead of the registers by about their
  # own insertion delay (balanced after the tree is built). Their pins hang
  # on a driver of their own just below them, because on the bay net they
  # shared the wire up to the north strip and read 52 to 132 ps of slew at SS.
  set pins {}
  foreach iterm $tile_pins {
    if {[vbf_inst_bay [$iterm getInst]] == $bay} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    set pin_y [[lindex $pins 0] getBBox]
    set tile_driver [vbf_new_inst BUFx16f_ASAP7_75t_L clock_bay${bay}_tile_driver $x \
      [expr {[$pin_y yMin] - 4 * $row}]]
    [$tile_driver findITerm A] connect $net
    set tile_net [odb::dbNet_create $block clock_bay${bay}_tile_pins]
    [$tile_driver findITerm Y] connect $tile_net
    foreach iterm $pins {
      $iterm connect $tile_net
    }
    lappend ::vbf_bay_nets clock_bay${bay}_tile_pins
  }

  # Register taps, one for each region of the bay
  foreach region [vbf_regions $bay] {
    set sinks {}
    foreach iterm $registers {
      if {[vbf_inst_region [$iterm getInst]] eq $region} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set insts {}
    foreach iterm $sinks {
      lappend insts [$iterm getInst]
    }
    lassign [vbf_centroid $insts] tx ty
    set tap [vbf_new_inst BUFx12f_ASAP7_75t_L clock_bay${region}_tap $tx $ty]
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block clock_bay${region}_registers]
    [$tap findITerm Y] connect $tap_net
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    lappend ::vbf_tap_nets clock_bay${region}_registers
    dict lappend ::vbf_taps $bay $region
    utl::info FLW 943 "Region $region: [llength $sinks] register clock pins on clock_bay${region}_registers."
  }
}

foreach net [concat $trunk_nets $::vbf_bay_nets] {
  assign_ndr -ndr clock_trunk -net $net
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Trees are built below the taps, the clock gates and cfg_clk only. Without
# the list the builder would buffer the trunk again.
set tree_nets $::vbf_tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]

# Clock wires are estimated as M5, which the trees mostly use, instead of the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -clk_nets [join $tree_nets " "]]
