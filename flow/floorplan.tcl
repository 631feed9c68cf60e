source flow/liberty.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $::env(SYNTH_NETLIST)
link_design dalyan_dep

# netlist area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline
set utilization 0.46
set aspect 1.3
set keepout 250.0
set core_area [expr {($cell_area + $sram_area) / $utilization + $keepout * $keepout}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# a speed grade keeps the base's outline, so that it takes the same place on the chip
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}

# margins are whole numbers of sites, rows and track pitches
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization without the keep-out %.2f %%" \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - $keepout * $keepout)}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# keep-out in the south-east corner
# The monitor and sensor sit there, so every layer of the block is closed over it out to the die edge,
# and placement stays another 20 um away.
set keepout_x1 [expr {$margin_x + $core_width - $keepout}]
set keepout_y2 [expr {$margin_y + $keepout}]
set keepout_spacing 20.0
odb::dbBlockage_create $block \
  [expr {round(($keepout_x1 - $keepout_spacing) * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round(($keepout_y2 + $keepout_spacing) * $dbu)}]

set tech [ord::get_db_tech]
set closed_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "Metal1"} {
    set inside 1
  }
  if {$inside && [$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($keepout_x1 * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
    lappend closed_layers [$layer getName]
  }
  if {[$layer getName] eq "TopMetal1"} {
    break
  }
}
puts "floorplan: keep-out closed on $closed_layers"

# rows under the keep-out and its spacing
set row_limit [expr {round(($keepout_y2 + $keepout_spacing) * $dbu)}]
set row_sites [expr {int(floor(($keepout_x1 - $keepout_spacing - $margin_x) / $site_width))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_limit} {
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $row_sites [$site getWidth]
  }
}

# outline for the later stages and the floorplan check
set settings [open $::env(LAYOUT_DIR)/outline.tcl w]
puts $settings "set cell_area $cell_area"
puts $settings "set sram_area $sram_area"
puts $settings "set utilization $utilization"
puts $settings "set margin_x $margin_x"
puts $settings "set margin_y $margin_y"
puts $settings "set core_width $core_width"
puts $settings "set core_height $core_height"
puts $settings "set keepout $keepout"
puts $settings "set keepout_spacing $keepout_spacing"
close $settings

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
