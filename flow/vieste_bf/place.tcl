# ============================================================================
# place.tcl  Fences for the registers that the placer pulls west
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the row halo of floorplan.mk
set halo [um_to_dbu 1.08]

# ----------------------------------------------------------------------------
# Macros by place
# ----------------------------------------------------------------------------

# Tiles by their index; SRAMs west to east, so that the gaps between bays
# follow from their boxes
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vbf_tile {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict set tiles [expr {$index}] [$inst getBBox]
    }
    fakeram_256x128 {
      lappend srams [list [[$inst getBBox] xMin] [$inst getBBox]]
    }
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Holds the instances whose names match in an exclusive box. Only their
# registers and clock gates carry the unit's name in the flat netlist, so
# the gates around them stay free and follow.
proc fence {name box patterns} {
  # the box shrinks onto whole sites and rows, or legalization leaves cells
  # straddling its edge
  set core [[ord::get_db_block] getCoreArea]
  set row  [lindex [[ord::get_db_block] getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign $box x_min y_min x_max y_max
  set x_min [expr {[$core xMin] + int(ceil(double($x_min - [$core xMin]) / $site_width)) * $site_width}]
  set x_max [expr {[$core xMin] + ($x_max - [$core xMin]) / $site_width * $site_width}]
  set y_min [expr {[$core yMin] + int(ceil(double($y_min - [$core yMin]) / $row_height)) * $row_height}]
  set y_max [expr {[$core yMin] + ($y_max - [$core yMin]) / $row_height * $row_height}]

  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 911 "No instance matches $patterns."
  }
  utl::info FLW 912 "Fence $name holds $count instances."
}

# Each write stage stands in the strip above the two SRAMs in the middle of
# its half, next to their write pins. The database keeps the generate index
# escaped (gen_stage\[0\]).
set width [um_to_dbu 16.0]
foreach {stage west east sram} {0 1 2 1 1 5 6 5} {
  set middle [expr {([[dict get $tiles $west] xMax] + [[dict get $tiles $east] xMin]) / 2}]
  set top    [[lindex $srams $sram] yMax]
  set box    [list [expr {$middle - $width / 2}] [expr {$top + $halo}] \
                   [expr {$middle + $width / 2}] [$core yMax]]
  fence write_stage_$stage $box [list "u_weight_load.gen_stage\\\\\\\[$stage\\\\\\\].*"]
}

# The core registers drive the shifts of all eight tiles and the subband
# ends of the feeder, so they stand in the centre column, below the history
# register file.
set west   [expr {[[lindex $srams 3] xMax] + $halo}]
set east   [expr {[[lindex $srams 4] xMin] - $halo}]
set bottom [expr {[[lindex $srams 3] yMin] + $halo}]
set box    [list $west $bottom $east [expr {$bottom + [um_to_dbu 21.6]}]]
fence core_registers $box {u_regs.*}
