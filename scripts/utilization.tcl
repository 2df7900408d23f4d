# ============================================================================
# utilization.tcl  Cell area, utilization and threshold-voltage mix of a level
# ============================================================================
#
# Environment: DESIGN_DB, HALO_UM (keep-out around macros and tiles), REPORT.

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(round($::env(HALO_UM) * $dbu))}]

# Core and blocked area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set blocked 0.0
set boxes {}
set cell_area 0.0
set cells 0
set slvt 0
set lvt 0
set rvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    lappend boxes [list $x0 $y0 $x1 $y1]
    continue
  }
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { incr slvt }
    {_ASAP7_75t_L$}  { incr lvt }
    {_ASAP7_75t_R$}  { incr rvt }
  }
}

# Union of the blocked boxes, since the halos of abutting tiles overlap
set xs {}
set ys {}
foreach box $boxes {
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set width [expr {[lindex $xs [expr {$i + 1}]] - [lindex $xs $i]}]
        set height [expr {[lindex $ys [expr {$j + 1}]] - [lindex $ys $j]}]
        set blocked [expr {$blocked + double($width) * $height}]
        break
      }
    }
  }
}

# Report
set placeable [expr {$core_area - $blocked}]
# A synthesized database has no core yet, and serves for its cell area alone
set utilization [expr {$placeable > 0 ? 100.0 * $cell_area / $placeable : "n/a"}]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set out [open $::env(REPORT) w]
puts $out [format "core_area_um2       %.1f" [expr {$core_area / $dbu / $dbu}]]
puts $out [format "placeable_area_um2  %.1f" [expr {$placeable / $dbu / $dbu}]]
puts $out [format "cell_area_um2       %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $out [format "cells               %d" $cells]
puts $out [format "utilization_pct     %s" [expr {$placeable > 0 ? [format %.1f $utilization] : "n/a"}]]
puts $out [format "slvt_cells          %d" $slvt]
puts $out [format "lvt_cells           %d" $lvt]
puts $out [format "rvt_cells           %d" $rvt]
puts $out [format "slvt_pct            %.1f" $share]
close $out
puts [format "utilization %s%%, SLVT %.1f%% of %d cells" [expr {$placeable > 0 ? [format %.1f $utilization] : "n/a"}] $share $cells]
