# ============================================================================
# eco_swap.tcl  Threshold-voltage swaps on the routed ECO result
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set folder $::env(ECO_TARGET)
read_db $folder/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VBF_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# An LVT cell and its SLVT twin share footprint and pins, so a swap keeps
# every wire, and the extraction of the routed ECO result stays exact
foreach {corner name} {slow SS fast FF} {
  set spef $::env(ECO_SPEF)/$name.spef
  if {![file exists $spef]} {
    utl::error FLW 973 "No extracted parasitics at $spef."
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]

proc vbf_slack_line {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

proc vbf_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc vbf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The SLVT twin of an LVT cell, or nothing
proc vbf_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

vbf_slack_line "Before the swaps"

# ----------------------------------------------------------------------------
# Clock leaves and long nets
# ----------------------------------------------------------------------------

# Clock pins within 3 ps of the 60 ps limit at TT, which reads about 5%
# under SS, and cell pins over 310 ps, get their driver swapped to SLVT
set drivers {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] && [vbf_slew $pin] > 60.0} {
    dict set drivers [vbf_driver [$iterm getNet]] clock
  }
}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![[[$iterm getInst] getMaster] isBlock] &&
      [vbf_slew $pin] > 310.0} {
    dict set drivers [vbf_driver $net] signal
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A capture register under 2 ps of hold slack gets an earlier clock by an
# SLVT leaf driver, where setup into every register of that leaf keeps
# 20 ps. Every path is read before the first swap, since the timer's path
# objects do not survive a later query or a swap.
set ends [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2.0] {
  sta::sta_to_db_pin [get_property $path endpoint]
}]
set hold_leaves {}
foreach end $ends {
  if {$end eq "NULL" || [set clock [[$end getInst] findITerm CLK]] eq "NULL"} {
    continue
  }
  set leaf [$clock getNet]
  set room 1e9
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set room [expr {min($room, [get_property [get_pins [$inst getName]/D] slack_max])}]
    }
  }
  if {$room > 20.0} {
    dict set hold_leaves [vbf_driver $leaf] hold
  }
}

# ----------------------------------------------------------------------------
# Setup out of the tiles
# ----------------------------------------------------------------------------

# The tile's timing model takes its clock pin without slew, while the top's
# tree brought it 51 to 158 ps at SS on the first ECO's layout. Flat timing
# of both levels read the tile output u_tile0/beam_valid 15 ps later than
# the model, and its path 17 ps worse. Every LVT cell of the top on a path out of a tile with under 20 ps
# of setup slack at SS is swapped to SLVT. The endpoints are read first,
# and each path again on its own.
set tile_outputs [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"]
set setup_ends [lmap path [find_timing_paths -through $tile_outputs -path_delay max -group_path_count 1000 \
                             -endpoint_path_count 1 -slack_max 20.0] {
  get_full_name [get_property $path endpoint]
}]
# Every other path with negative setup slack at SS gets the same: after the
# second ECO round, one broadcast repeater's input wire read 380 ps.
set late_ends [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                            -slack_max 0.0] {
  get_full_name [get_property $path endpoint]
}]
set setup_cells {}
foreach end $late_ends {
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set setup_cells [$iterm getInst] setup
    }
  }
}
foreach end $setup_ends {
  set path [lindex [find_timing_paths -to [get_pins $end] -through $tile_outputs -path_delay max] 0]
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set setup_cells [$iterm getInst] setup
    }
  }
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swapped 0
dict for {inst kind} [dict merge $drivers $hold_leaves $setup_cells] {
  if {$inst eq ""} {
    continue
  }
  set twin [vbf_faster $inst]
  if {$twin ne ""} {
    $inst swapMaster $twin
    incr swapped
  }
}
utl::info FLW 974 "[dict size $drivers] drivers over the slew margins, [dict size $hold_leaves] leaf drivers of hold endpoints and [dict size $setup_cells] cells on [llength $setup_ends] paths out of the tiles and [llength $late_ends] late paths, $swapped swapped to SLVT."
vbf_slack_line "After the swaps"

write_db $folder/6_1_fill.odb
write_sdc -no_timestamp $folder/6_1_fill.sdc
