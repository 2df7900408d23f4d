# ============================================================================
# pins.tcl  Top pins by edge, from the data flow
# ============================================================================

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Centre bay
# ----------------------------------------------------------------------------

# The centre column lies between the two SRAMs nearest the history register
# file, which stands at its north end against the eastern one.
set regfile ""
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set regfile [$inst getBBox] }
    fakeram_256x128    { lappend srams [$inst getBBox] }
  }
}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach box $srams {
  if {[$box xMax] <= [$regfile xMin]} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set centre_south "[um $west_edge]-[um $east_edge]"
set centre_north "[um $west_edge]-[um [$regfile xMin]]"

# ----------------------------------------------------------------------------
# South: samples, core clock and reset, beside the feeder
# ----------------------------------------------------------------------------

set samples [concat [bits smp_tdata 64] smp_tvalid smp_tlast smp_tuser smp_tready]
set_io_pin_constraint -region bottom:$centre_south -pin_names [concat core_clk core_rst_n $samples]
set_io_pin_constraint -group -order -pin_names $samples

# ----------------------------------------------------------------------------
# North: beams, beside the gather
# ----------------------------------------------------------------------------

set beams [concat [bits bm_tdata 64] bm_tvalid bm_tlast [bits bm_tuser 11] bm_tready]
set_io_pin_constraint -region top:$centre_north -pin_names $beams
set_io_pin_constraint -group -order -pin_names $beams

# ----------------------------------------------------------------------------
# West: weights low, scan in the middle, register port high
# ----------------------------------------------------------------------------

set die_height [um [[$block getDieArea] yMax]]
set third [expr {$die_height / 3.0}]

set weights [concat wt_valid wt_ready wt_commit [bits wt_addr 10] [bits wt_data 128]]
set_io_pin_constraint -region left:0-$third -pin_names $weights
set_io_pin_constraint -group -order -pin_names $weights

set scan [concat scan_en [bits scan_in 37] [bits scan_out 37]]
set_io_pin_constraint -region left:$third-[expr {2 * $third}] -pin_names $scan

set control [concat cfg_clk cfg_rst_n ctl_req ctl_we ctl_ack [bits ctl_addr 8] \
  [bits ctl_wdata 32] [bits ctl_rdata 32]]
set_io_pin_constraint -region left:[expr {2 * $third}]-$die_height -pin_names $control
set_io_pin_constraint -group -order -pin_names $control

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
