# ============================================================================
# pins.tcl  Tile pins on the west edge, by function
# ============================================================================

# Pins sit on M4 tracks (0.048 um pitch, 0.012 um offset), and bit 0 of each
# bus is the southernmost. Odd tiles are mirrored at the top, which keeps the
# order from south to north.

# ORFS sources this file inside a procedure, so the shared values are global.
set ::m4_pitch  0.048
set ::m4_offset 0.012

proc track_y {y} {
  set track [expr {round(($y - $::m4_offset) / $::m4_pitch)}]
  return [expr {$::m4_offset + $track * $::m4_pitch}]
}

# Places the ports named, in order, from y upwards every pitch um, and
# returns the first free y above them.
proc place_group {names y pitch} {
  set y [track_y $y]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

proc bits {bus width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

# ----------------------------------------------------------------------------
# South: broadcast and shifts
# ----------------------------------------------------------------------------

set broadcast [concat bc_valid [bits bc_slot 4] bc_in_band bc_close bc_discard \
  [bits shift 16] [bits bc_data 192]]
set next [place_group $broadcast 2.0 0.144]

# ----------------------------------------------------------------------------
# Clock, reset and scan, between broadcast and weights
# ----------------------------------------------------------------------------

set control [concat core_rst_n scan_en [bits scan_in 4] [bits scan_out 4] core_clk]
place_group $control [expr {$next + 1.0}] 0.288

# ----------------------------------------------------------------------------
# Middle: weights, at the pin pitch of the SRAM's rd_out (0.288 um)
# ----------------------------------------------------------------------------

set weight_span [expr {127 * 0.288}]
place_group [bits wgt_data 128] [expr {($die_height - $weight_span) / 2.0}] 0.288

# ----------------------------------------------------------------------------
# North: beams and energy sums
# ----------------------------------------------------------------------------

set beams [concat beam_valid [bits beam_index 2] [bits beam_data 32] \
  esum_req esum_valid [bits esum_data 32]]
place_group $beams [expr {$die_height - 2.0 - ([llength $beams] - 1) * 0.192}] 0.192

# Every port must have a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 801 "Port [$bterm getName] has no place in pins.tcl."
  }
}
