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
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 [track_y $y]] \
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
# South: broadcast, below the SRAM
# ----------------------------------------------------------------------------

# The 200 pins take every other track, so that they end below the weight
# SRAM, whose lower edge the top places 21.6 um above the tile's.
set broadcast [concat bc_valid [bits bc_slot 4] bc_in_band bc_close [bits bc_data 192]]
set broadcast_top [place_group $broadcast 1.02 0.096]

# ----------------------------------------------------------------------------
# Clock, between the broadcast and the SRAM
# ----------------------------------------------------------------------------

# The top's bay drivers stand in the strip below the SRAMs. A clock pin at
# mid-height took up to 154 ps of slew at SS over the 60 um of wire up to it.
place_group core_clk [expr {$broadcast_top + 0.5}] 0.288

# ----------------------------------------------------------------------------
# Middle: weights, facing the SRAM's rd_out pins
# ----------------------------------------------------------------------------

# The top places the weight SRAM 21.6 um above the tile's lower edge, across
# a 2.16 um channel. rd_out[i] is centred 0.060 + 0.288 i um above the SRAM's
# own edge, on an M4 track, so each weight wire runs straight on M4.
set sram_y       21.6
set rd_out_y0    0.060
set rd_out_pitch 0.288
set weight_top [place_group [bits wgt_data 128] [expr {$sram_y + $rd_out_y0}] $rd_out_pitch]

# ----------------------------------------------------------------------------
# Above the weights: shifts, reset and scan
# ----------------------------------------------------------------------------

set control [concat [bits shift 16] core_rst_n scan_en [bits scan_in 4] [bits scan_out 4]]
place_group $control [expr {$weight_top + 0.576}] 0.288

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
