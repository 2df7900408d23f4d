# ============================================================================
# eco_recover.tcl  Hold buffers taken off late setup paths
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

# The functional mode at SS alone, as sign-off times it. The SRAMs have one
# view.
set srams [glob $::env(PLATFORM_DIR)/lib/NLDM/fake{ram_256x128,regfile_128x64}.lib]
foreach file [concat $::env(WC_NLDM_LIB_FILES) $srams $::env(VBF_TILE_VIEWS)/vbf_tile_ss.lib] {
  read_liberty $file
}
read_db $source/6_final.odb

set spef $::env(ECO_SPEF)/SS.spef
if {![file exists $spef]} {
  utl::error FLW 981 "No extracted parasitics at $spef."
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/vieste_bf_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc vbf_slack_line {label} {
  utl::info FLW 982 [format "%s, func ss: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
vbf_slack_line "Before the edit"

# ----------------------------------------------------------------------------
# Hold slack by endpoint
# ----------------------------------------------------------------------------

# Sign-off's own hold slack of every endpoint of this layout, in each mode
# at SS, TT and FF, from the timing tables of its extraction run. An
# endpoint that no session lists is unknown and keeps its buffers.
set hold {}
set sessions 0
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set file $::env(ECO_TIMING)/$mode/$corner/sta.tsv
    if {![file exists $file]} {
      utl::error FLW 983 "No sign-off timing table at $file."
    }
    set in [open $file]
    set rows 0
    while {[gets $in line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
        continue
      }
      set end [lindex $fields 5]
      set slack [expr {[lindex $fields 4] * 1000.0}]
      if {![dict exists $hold $end] || $slack < [dict get $hold $end]} {
        dict set hold $end $slack
      }
      incr rows
    }
    close $in
    if {$rows == 0} {
      utl::error FLW 984 "No hold slack in $file."
    }
    incr sessions
  }
}
utl::info FLW 985 "Hold slack of [dict size $hold] endpoints from $sessions sign-off sessions."

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The room of a cell is the least hold slack of the endpoints that it
# reaches through logic, in any mode and corner
proc vbf_room {name} {
  set queue {}
  foreach output [[$::block findInst $name] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  set seen {}
  set room ""
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set ends [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend ends [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    foreach end $ends {
      if {[dict exists $::hold $end] && ($room eq "" || [dict get $::hold $end] < $room)} {
        set room [dict get $::hold $end]
      }
    }
  }
  return $room
}

# A hold buffer goes from a path under the target when every buffer taken
# from that path keeps the hold margin after the delay of all of them. Each
# delay is its SS delay on the late path, which exceeds its delay on any
# hold path at FF or TT. The margin covers the wire of the joined net,
# which is routed again. Every path is read before the first edit.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set plans {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $setup_target] {
  set arrivals {}
  set buffers {}
  set cells {}
  set last 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    dict set arrivals $pin $arrival
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> name] && [dict exists $arrivals $name/A]} {
      lappend buffers [list $name [expr {$arrival - [dict get $arrivals $name/A]}]]
    } else {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
          lappend cells [list [[$iterm getInst] getName] [expr {$arrival - $last}]]
        }
      }
    }
    set last $arrival
  }
  lappend plans [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $buffers $cells \
    [get_property $path endpoint]]
}

set rooms {}
set chosen {}
set short 0
set slow_plans {}
foreach plan $plans {
  lassign $plan end slack buffers cells pin
  set taken {}
  set gain 0.0
  foreach buffer $buffers {
    if {$slack + $gain >= $setup_target} {
      break
    }
    lassign $buffer name delay
    if {![dict exists $rooms $name]} {
      dict set rooms $name [vbf_room $name]
    }
    if {[dict get $rooms $name] eq ""} {
      continue
    }
    set trial [concat $taken $name]
    set spent [expr {$gain + $delay}]
    set fits 1
    foreach other $trial {
      if {[dict get $rooms $other] - $spent < $hold_margin} {
        set fits 0
      }
    }
    if {$fits} {
      set taken $trial
      set gain $spent
    }
  }
  foreach name $taken {
    dict set chosen $name $end
  }
  utl::info FLW 986 [format "%s: setup %.1f ps, %d hold buffers on the path, %d taken for %.1f ps (%s)" \
    $end $slack [llength $buffers] [llength $taken] $gain \
    [join [lmap name $taken { format "%s %.1f ps hold" $name [dict get $rooms $name] }] ", "]]
  if {$slack + $gain < $setup_target} {
    lappend slow_plans [list $end $cells $pin]
  }
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps on the paths left short
# ----------------------------------------------------------------------------

# A logic cell of a path still under the target goes to its SLVT twin where
# its room keeps the hold margin after 30% of its SS delay, which exceeds
# what the swap takes off its delay at FF. The gating check of
# u_feeder.u_select_gate read -1.9 ps at SS from smp_tuser with both of
# its hold buffers needed for hold elsewhere (run top_feeder_r2_signoff).
set swaps {}
foreach plan $slow_plans {
  lassign $plan end cells
  set count 0
  foreach cell $cells {
    lassign $cell name delay
    if {[dict exists $swaps $name] || [dict exists $chosen $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      continue
    }
    if {![dict exists $rooms $name]} {
      dict set rooms $name [vbf_room $name]
    }
    set room [dict get $rooms $name]
    if {$room eq "" || $room - 0.3 * $delay < $hold_margin} {
      continue
    }
    dict set swaps $name $master
    incr count
  }
  utl::info FLW 996 "$end: $count cells of the path to SLVT."
}
dict for {name master} $swaps {
  [$block findInst $name] swapMaster $master
}
foreach plan $slow_plans {
  lassign $plan end cells pin
  set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  utl::info FLW 997 [format "%s: setup %.1f ps after the swaps." $end $slack]
  if {$slack < $setup_target} {
    incr short
  }
}
vbf_slack_line "After the swaps"

# ----------------------------------------------------------------------------
# Input port nets
# ----------------------------------------------------------------------------

# An input port's net that still brings a cell pin over 290 ps at SS after
# the rounds gets a buffer at the nearest point of a row to its port, which
# drives all its loads. The rounds buffer such a port only from the
# extraction before their own routing, and after the top was routed again,
# scan_in[23] ran 165 um from the west edge to its first buffer and read
# 340 ps there against the Liberty's 320 (run top_make_recover).
set dbu [$block getDbUnitsPerMicron]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= 4 * $dbu} {
    lappend row_segments [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

set port_plans {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend loads $pin
  }
  if {$worst <= 290.0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach segment $row_segments {
    lassign $segment low high row_y
    set sx [expr {min(max($x, $low + $dbu / 2), $high - 3 * $dbu / 2)}]
    set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $row_y]
    }
  }
  lappend port_plans [list [$net getName] $loads [lindex $best 1] [lindex $best 2]]
  utl::info FLW 988 [format "Port %s: %.0f ps at SS on %d loads, a buffer %.1f um from the port." \
    [$bterm getName] $worst [llength $loads] [expr {double([lindex $best 0]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Paths out of the tiles
# ----------------------------------------------------------------------------

# The tile's Liberty model has one clock-to-output delay an arc, from its
# late path at one clock pin slew. At FF the tile's beam_data[31] reads
# 196.9 ps there against 191.8 ps on its early path, 182.2 ps with the
# early derate, so sign-off's hold at the top reads the tiles' outputs
# late. Flat timing at FF read -1.2 ps into u_gather where sign-off read
# +6.6 ps (run top_make_signoff). Each endpoint that flat timing of this
# layout puts under the target gets a buffer beside its pin, when its setup
# slack at SS can pay for it.
set flat_target $::env(ECO_FLAT_HOLD_TARGET)
set flat_table  $::env(ECO_FLAT_TABLE)
if {![file exists $flat_table]} {
  utl::error FLW 990 "No flat timing table at $flat_table."
}
set ends_by_name {}
set in [open $flat_table]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] end slack
  if {![regexp {^(.+)/([A-Za-z0-9]+)$} $end -> owner pin_name] || ![string is double -strict $slack]} {
    utl::error FLW 991 "Unreadable line in $flat_table: $line"
  }
  if {$slack < $flat_target} {
    dict set ends_by_name $owner [list $pin_name $slack]
  }
}
close $in

set hold_plans {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $ends_by_name $name]} {
    continue
  }
  lassign [dict get $ends_by_name $name] pin_name slack
  set iterm [$inst findITerm $pin_name]
  set pin [get_pins [$inst getName]/$pin_name]
  set setup [get_property $pin slack_max]
  if {$setup < 100.0} {
    utl::warn FLW 992 [format "%s/%s: flat hold %.1f ps, setup %.1f ps at SS, no buffer." $name $pin_name $slack $setup]
    continue
  }
  set box [$inst getBBox]
  lappend hold_plans [list [[$iterm getNet] getName] [list $pin] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  utl::info FLW 993 [format "%s/%s: flat hold %.1f ps at FF, setup %.1f ps at SS, a buffer at its pin." \
    $name $pin_name $slack $setup]
  dict unset ends_by_name $name
}
if {[dict size $ends_by_name]} {
  utl::error FLW 994 "Flat timing endpoints not in the layout: [dict keys $ends_by_name]"
}

# ----------------------------------------------------------------------------
# Removal and routing
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Each buffer's loads join its input net, whose old wire goes
set joined {}
dict for {name end} $chosen {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set joined [$input getName] $input
}
utl::info FLW 987 "[dict size $chosen] hold buffers removed, [dict size $joined] nets joined, $short paths left under $setup_target ps."

# Port buffers, legalized with every other cell held in place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach plan $port_plans {
  lassign $plan name loads x y
  insert_buffer -net $name -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name port_buffer \
    -net_name port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set joined $name [$block findNet $name]
}
foreach plan $hold_plans {
  lassign $plan name loads x y
  insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name flat_hold \
    -net_name flat_hold_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set joined $name [$block findNet $name]
}
utl::info FLW 995 "[llength $hold_plans] buffers for flat hold, [llength $port_plans] beside input ports."
if {[llength $port_plans] + [llength $hold_plans]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

global_route -end_incremental

# Detailed routing over the kept wires stopped in its third pass with
# DRT-1231 on the SI pin of a flop that no edit had touched, as it did in
# the rounds. All signal wires go, and the router starts from the guides.
if {[dict size $joined] > 0} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_recover_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  utl::info FLW 989 "No edit, the routing stays as it was."
}

file mkdir $target
write_db $target/5_2_route.odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $target/6_1_fill.odb
foreach file {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source/$file $target/$file
}
