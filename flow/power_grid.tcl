source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/scan_swap.odb

# supplies of every cell, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 across the core, TopMetal1 as the block's supply pins
# Metal5 runs along the rails and reaches them only through the TopMetal1 straps. Its straps
# lie midway between rails on a whole number of rows, or they would cut the via stacks of the rail below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 52.92 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins
# At a 12 um pitch a VDD strap crosses both the periphery VDD! pins and the shorter VDDARRAY! pins.
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_1P_} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# grid clear of the keep-out
# Left alone, the TopMetal1 straps stop 0.27 um short of the keep-out, under the layer's spacing
# of 1.64 um, so each obstruction is widened by its layer's spacing while the grid is built.
set block [ord::get_db_block]
set die [$block getDieArea]
set guards {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set spacing [$layer getSpacing]
  lappend guards [odb::dbObstruction_create $block $layer \
    [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
    [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
}

pdngen

foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

write_db $::env(LAYOUT_DIR)/power_grid.odb
write_def $::env(LAYOUT_DIR)/power_grid.def
