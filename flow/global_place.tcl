source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/power_grid.odb
source flow/timing.tcl
source $::env(LAYOUT_DIR)/regions.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The bands were sized for 60 % at scan-flop size, so the placer may fill them to that.
global_placement -timing_driven -density 0.60

# density of each region after placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [array names region] {
  set cell_area($name) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach name [array names region] {
    lassign $region($name) x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cell_area($name) [expr {$cell_area($name) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
set report [open $::env(LAYOUT_DIR)/regions_placed.rpt w]
foreach name [lsort [array names region]] {
  lassign $region($name) x1 y1 x2 y2
  puts $report [format "%-8s cells %9.0f um2 in %9.0f um2  %5.1f %%" $name $cell_area($name) \
    [expr {($x2 - $x1) * ($y2 - $y1)}] [expr {100.0 * $cell_area($name) / (($x2 - $x1) * ($y2 - $y1))}]]
}
close $report
puts [exec cat $::env(LAYOUT_DIR)/regions_placed.rpt]

write_db $::env(LAYOUT_DIR)/global_place.odb
write_def $::env(LAYOUT_DIR)/global_place.def
