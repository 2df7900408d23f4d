# ============================================================================
# clock.tcl  SRAM taps, bay balance and repair after the tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VBF_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------

# Nets of a bay's register tree, from its tap down through the tree buffers
proc vbf_tree_nets {root} {
  set nets {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Clock pins of the flops under a net, through buffers and clock gates
proc vbf_leaves {root} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend leaves [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $leaves
}

# Mean arrival of pins, late at SS or early at FF
proc vbf_mean_arrival {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_${kind}_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc vbf_spread {pins kind} {
  set values {}
  foreach pin $pins {
    lappend values [get_property [get_pins $pin] arrival_${kind}_rise]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

proc vbf_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Delay chains of BUFx2 in front of the given load pins, which share a net.
# A chain stands next to the pins that it drives, or next to the net's
# driver when they are a tile's.
proc vbf_delay {pins count name} {
  set first [lindex $pins 0]
  set inst [[ord::get_db_block] findInst [join [lrange [split $first /] 0 end-1] /]]
  set pin [$inst findITerm [lindex [split $first /] end]]
  set near $inst
  if {[[$inst getMaster] isBlock]} {
    set near [[ord::get_db_block] findInst [lindex [split [vbf_driver_pin [$pin getNet]] /] 0]]
  }
  lassign [$near getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${name}_delay -net_name ${name}_delayed
  }
}

# ----------------------------------------------------------------------------
# Tile insertion delay
# ----------------------------------------------------------------------------

# The tile's Liberty gives the earliest and latest arrival at its registers
# as the min and max_clock_tree_path arcs of its clock pin. The top's
# registers of a bay are clocked their mean at SS after the bay's tile pins,
# so that the registers of both levels share an edge, as the tile's own port
# budgets count from its mean arrival.
set handle [open $::env(VBF_TILE_VIEWS)/vbf_tile_ss.lib]
set text [read $handle]
close $handle
set arcs {}
foreach kind {min max} {
  set pattern [format {pin\("?core_clk"?\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 950 "The tile's SS Liberty gives no $kind insertion delay for core_clk."
  }
  lappend arcs $value
}
set tile_insertion [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
utl::info FLW 951 [format "Tile insertion delay at SS: %.1f to %.1f ps, mean %.1f ps" {*}$arcs $tile_insertion]

# ----------------------------------------------------------------------------
# Leaf balance inside each bay
# ----------------------------------------------------------------------------

# Registers behind a clock gate sit one gate and one subtree further from the
# tap than the ungated ones. Gates whose registers come late take their clock
# from a net higher up the tap's tree, and leaf nets that come early get
# delay buffers, both towards the region's mean.
proc vbf_gates_under {root} {
  set gates {}
  foreach net [vbf_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $gates
}

proc vbf_leaf_nets {root} {
  set nets {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins]} {
      dict set nets [$net getName] $pins
    }
  }
  return $nets
}

set step 22.0
set margin 20.0
set moved 0
set padded 0
foreach root $::vbf_tap_nets {
  set mean [vbf_mean_arrival [vbf_leaves $root] max]
  foreach gate [vbf_gates_under $root] {
    set late [expr {[vbf_mean_arrival [vbf_leaves [[[$gate findITerm GCLK] getNet] getName]] max] - $mean}]
    if {$late <= $margin} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set want [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $late}]
    set best ""
    set error ""
    foreach net [vbf_tree_nets $root] {
      set arrival [get_property [get_pins [vbf_driver_pin $net]] arrival_max_rise]
      if {$error eq "" || abs($arrival - $want) < $error} {
        set best $net
        set error [expr {abs($arrival - $want)}]
      }
    }
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  estimate_parasitics -placement

  set mean [vbf_mean_arrival [vbf_leaves $root] max]
  dict for {net pins} [vbf_leaf_nets $root] {
    set early [expr {$mean - [vbf_mean_arrival $pins max]}]
    set count [expr {int(round($early / $step))}]
    if {$early > $margin && $count > 0} {
      vbf_delay $pins $count [string map {\\ {} [ _ ] {} . _} $net]_leaf
      incr padded $count
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 958 "Leaf balance: $moved clock gates moved up their tree, $padded leaf delay buffers."

# ----------------------------------------------------------------------------
# Bay balance
# ----------------------------------------------------------------------------

# The bays are balanced on a blend of both corners. The end bays' trunk
# is mostly wire, which is as slow at FF as at SS, and the centre bay's
# delay chains are cells, which are about twice as fast at FF. Balanced at
# SS alone, the end bays come late at FF by all of the difference. The
# blend is the mean of the SS arrival and the FF arrival scaled by the
# ratio of the two over every register, so that a cell's delay counts the
# same at both corners and the end bays' skew is shared out between them.
set all_registers {}
foreach root $::vbf_tap_nets {
  lappend all_registers {*}[vbf_leaves $root]
}
set ::vbf_corner_ratio [expr {[vbf_mean_arrival $all_registers max] / [vbf_mean_arrival $all_registers min]}]
utl::info FLW 967 [format "Clock arrival ratio SS to FF over %d registers: %.2f" \
  [llength $all_registers] $::vbf_corner_ratio]

proc vbf_blend_arrival {pins} {
  return [expr {0.5 * ([vbf_mean_arrival $pins max] + $::vbf_corner_ratio * [vbf_mean_arrival $pins min])}]
}

# Tile pins of a bay, their blended arrival, and the blended register
# arrival of each of its regions
proc vbf_bay_arrivals {bay} {
  set net [[ord::get_db_block] findNet clock_bay${bay}_tile_pins]
  set tiles {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vbf_tile"} {
      lappend tiles [[$iterm getInst] getName]/core_clk
    }
  }
  set regions {}
  if {[dict exists $::vbf_taps $bay]} {
    foreach region [dict get $::vbf_taps $bay] {
      dict set regions $region [vbf_blend_arrival [vbf_leaves clock_bay${region}_registers]]
    }
  }
  return [list [vbf_blend_arrival $tiles] $regions $tiles]
}

proc vbf_bay_leaves {bay} {
  set leaves {}
  if {[dict exists $::vbf_taps $bay]} {
    foreach region [dict get $::vbf_taps $bay] {
      lappend leaves {*}[vbf_leaves clock_bay${region}_registers]
    }
  }
  return $leaves
}

# Every region's registers are brought to one arrival R, and every bay's
# tiles to R less the tile's insertion delay: a chain in front of the bay
# driver moves both, a chain in front of a tap moves its region alone, and a
# chain in front of the tiles moves them alone where a region is already
# later than the tiles by more than the insertion delay. Two rounds: the
# second corrects what the estimated buffer delay of the first left over.
for {set round 0} {$round < 2} {incr round} {
  set plans {}
  set target 0.0
  for {set bay 0} {$bay < 5} {incr bay} {
    lassign [vbf_bay_arrivals $bay] tile regions
    set latest [expr {$tile + $tile_insertion}]
    dict for {region registers} $regions {
      set latest [expr {max($latest, $registers)}]
      utl::info FLW 952 [format "Round %d region %s: tile pins %.1f, registers %.1f ps blended" \
        $round $region $tile $registers]
    }
    set before_tile [expr {$latest - $tile - $tile_insertion}]
    dict set plans $bay [list $tile $regions $latest $before_tile]
    set target [expr {max($target, $latest)}]
  }

  set inserted 0
  dict for {bay plan} $plans {
    lassign $plan tile regions latest before_tile
    set count [expr {int(round(($target - $latest) / $step))}]
    if {$count > 0} {
      vbf_delay clock_bay${bay}_driver/A $count clock_bay$bay
      incr inserted $count
    }
    dict for {region registers} $regions {
      set count [expr {int(round(($latest - $registers) / $step))}]
      if {$count > 0} {
        vbf_delay clock_bay${region}_tap/A $count clock_bay${region}_tap
        incr inserted $count
      }
    }
    set count [expr {int(round($before_tile / $step))}]
    if {$count > 0} {
      vbf_delay clock_bay${bay}_tile_driver/A $count clock_bay${bay}_tiles
      incr inserted $count
    }
  }
  estimate_parasitics -placement
  utl::info FLW 953 "Round $round: $inserted delay buffers."
  if {!$inserted} {
    break
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers behind
# the core_clk ports, and sign-off holds each of them within 50 ps of that
# mean. The leaf balance above leaves the feeder's port registers about 80 ps
# late. Late registers take their clock from a net higher up their tree,
# early ones get delay buffers, towards the mean of all of them. A register
# never moves above its region's tap.
set port_clock_pins {}
set inputs [get_ports -quiet {smp_* wt_* bm_tready scan_in*}]
set outputs [get_ports -quiet {smp_tready wt_ready bm_tdata* bm_tvalid bm_tlast bm_tuser* scan_out*}]
foreach side [list [list -from $inputs] [list -to $outputs]] {
  foreach path [find_timing_paths {*}$side -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set name [string map {[ \\[ ] \\]} [join [lrange [split $name /] 0 end-1] /]]
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set port_clock_pins [$inst getName]/CLK 1
      }
    }
  }
}
set port_clock_pins [dict keys $port_clock_pins]
set port_mean [vbf_mean_arrival $port_clock_pins max]
lassign [vbf_spread $port_clock_pins max] low high
utl::info FLW 965 [format "Port registers: %d, SS %.1f to %.1f ps, mean %.1f ps" \
  [llength $port_clock_pins] $low $high $port_mean]

set port_window 20.0
set moves {}
set pads {}
set gated 0
foreach pin $port_clock_pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set off [expr {$arrival - $port_mean}]
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  set iterm [$inst findITerm CLK]
  if {$off > $port_window} {
    set upper {}
    set net [$iterm getNet]
    while {[$net getName] ni $::vbf_tap_nets} {
      set driver [vbf_driver_pin $net]
      if {$driver eq ""} {
        break
      }
      set source [$block findInst [lindex [split $driver /] 0]]
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
      lappend upper $net
    }
    if {![llength $upper]} {
      incr gated
      continue
    }
    set want [expr {$port_mean - $arrival + \
      [get_property [get_pins [vbf_driver_pin [$iterm getNet]]] arrival_max_rise]}]
    set best ""
    set error ""
    foreach net $upper {
      set level [get_property [get_pins [vbf_driver_pin $net]] arrival_max_rise]
      if {$error eq "" || abs($level - $want) < $error} {
        set best $net
        set error [expr {abs($level - $want)}]
      }
    }
    lappend moves $iterm $best
  } elseif {$off < -$port_window} {
    set count [expr {int(round(-$off / $step))}]
    if {$count > 0} {
      lappend pads $pin $count [string map {\\ {} [ _ ] {} . _ \$ _} [$inst getName]]_port
    }
  }
}

# Timing is read above and the tree changed below, since the resizer's
# insert_buffer on a single pin leaves the estimated parasitics stale
# (EST-0104). The delay buffers are made directly in the database.
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}
set delayed 0
foreach {pin count name} $pads {
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  set iterm [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_delay$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block ${name}_delayed$index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    $iterm connect $delayed_net
    incr delayed
  }
}
estimate_parasitics -placement
lassign [vbf_spread $port_clock_pins max] low high
utl::info FLW 966 [format "Port registers: %d raised, %d delay buffers, %d late behind a gate; SS %.1f to %.1f ps, mean %.1f ps" \
  [expr {[llength $moves] / 2}] $delayed $gated $low $high [vbf_mean_arrival $port_clock_pins max]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own in the row next to the pin,
# which lies at the SRAM's north end. The buffer takes its clock from the net
# of its bay's tree, from the bay driver down, that brings the fast-corner
# arrival at the SRAM pin closest to 50 ps ahead of the bay's register
# leaves. The SRAMs' 50 ps hold then needs few buffers at their inputs.
# Bays without registers of their own feed the buffer from their driver
# through a delay chain, against the leaves of all bays.
set lead 50.0
set all_leaves {}
foreach root $::vbf_tap_nets {
  lappend all_leaves {*}[vbf_leaves $root]
}

proc vbf_pick_net {nets want} {
  set best ""
  set error ""
  foreach net $nets {
    set arrival [get_property [get_pins [vbf_driver_pin $net]] arrival_min_rise]
    if {$error eq "" || abs($arrival - $want) < $error} {
      set best $net
      set error [expr {abs($arrival - $want)}]
    }
  }
  return $best
}

set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
foreach entry $::vbf_sram_pins {
  lassign $entry name pin bay
  set sram [$block findInst $name]
  set iterm [$sram findITerm $pin]
  set leaves [vbf_bay_leaves $bay]
  set reference [expr {[llength $leaves] ? $leaves : $all_leaves}]
  set want [expr {[vbf_mean_arrival $reference min] - $lead}]

  set box [$iterm getBBox]
  set tag [string map {\\ {} [ _ ] {} . _} $name]_$pin
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_${tag}_buffer]
  $buffer setLocation [$box xMin] [expr {[[$sram getBBox] yMax] + 6 * $row}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_$tag]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set input [$buffer findITerm A]

  if {![llength $leaves]} {
    $input connect [$block findNet clock_bay$bay]
    estimate_parasitics -placement
    for {set count 0} {$count < 40} {incr count} {
      if {[get_property [get_pins $name/$pin] arrival_min_rise] >= $want - 5.0} {
        break
      }
      vbf_delay clock_${tag}_buffer/A 1 clock_$tag
      estimate_parasitics -placement
    }
  } else {
    # The buffer and its wires add their own delay, so the choice is made
    # again with what the first one measured. The nets of the delay chains
    # are left out: the wire up to the SRAM's north end loaded their BUFx2
    # drivers with about 15 fF, which made the registers of bay 2 about
    # 100 ps later at SS than the balance had left them. An SRAM still
    # early after the choice gets a chain of its own.
    set nets [lmap net [vbf_tree_nets clock_bay$bay] {
      if {[$net getName] eq "clock_bay${bay}_tile_pins"} { continue }
      set driver [vbf_driver_pin $net]
      set source [$block findInst [lindex [split $driver /] 0]]
      if {[[$source getMaster] getName] eq "BUFx2_ASAP7_75t_L"} { continue }
      set net
    }]
    set aim $want
    for {set round 0} {$round < 3} {incr round} {
      set source [vbf_pick_net $nets [expr {$aim - 15.0}]]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $source
      estimate_parasitics -placement
      set off [expr {[get_property [get_pins $name/$pin] arrival_min_rise] - $want}]
      if {abs($off) < 8.0} {
        break
      }
      set aim [expr {$aim - $off}]
    }
    for {set count 0} {$count < 10} {incr count} {
      if {[get_property [get_pins $name/$pin] arrival_min_rise] >= $want - 8.0} {
        break
      }
      vbf_delay clock_${tag}_buffer/A 1 clock_$tag
      estimate_parasitics -placement
    }
  }
  set arrival [get_property [get_pins $name/$pin] arrival_min_rise]
  utl::info FLW 955 [format "SRAM %s/%s from %s, %.1f ps at FF against %.1f wanted" \
    $name $pin [[$input getNet] getName] $arrival $want]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan shift paths between neighbouring flops need hold buffers over the
# whole top, more than the default cap of a fifth of the instances
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A SPEF keeps one name map for nets and cells, so a cell that has a net's
# name leaves that net partly without parasitics in every extraction
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    utl::error FLW 963 "Cell [$inst getName] has the name of a net."
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach root $::vbf_tap_nets {
  set leaves [vbf_leaves $root]
  lassign [vbf_spread $leaves max] low high
  lassign [vbf_spread $leaves min] low_ff high_ff
  utl::info FLW 956 [format "%s: %d leaves, SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
    $root [llength $leaves] $low $high $low_ff $high_ff]
}
for {set bay 0} {$bay < 5} {incr bay} {
  lassign [vbf_bay_arrivals $bay] tile regions tiles
  utl::info FLW 959 [format "Bay %d tile pins: %.1f ps at SS, %.1f ps at FF" $bay \
    [vbf_mean_arrival $tiles max] [vbf_mean_arrival $tiles min]]
}

# Hold buffers in front of the SRAM inputs
set buffers 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [vbf_driver_pin $net]
      if {$driver eq "" || ![string match hold* $driver]} {
        break
      }
      incr buffers
      set net [[[$block findInst [lindex [split $driver /] 0]] findITerm A] getNet]
    }
  }
}
utl::info FLW 957 "Hold buffers on SRAM input nets: $buffers"

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
