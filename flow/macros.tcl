source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb
source $::env(LAYOUT_DIR)/outline.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# SRAM roles by instance path: lane index and buffer A or B (buffer 0 or 1), or store SRAM 0 or 1
proc sram_role {name} {
  if {[regexp {lane\D{0,6}(\d+)\D.*(?:buffer\D{0,3}([01])|sram_?([ab]))\M} $name -> lane buffer side]} {
    if {$side eq ""} {
      set side [expr {$buffer == 0 ? "a" : "b"}]
    }
    return lane_${lane}_$side
  }
  if {[regexp {store.*(?:memory|sram_?)\D{0,3}([01])\M} $name -> index]} {
    return store_$index
  }
  return ""
}

# floorplan region of a cell by its top-level unit, empty for a cell that synthesis left unnamed
proc name_region {name} {
  if {[regexp {^[^/.]*lane\D{0,6}(\d+)} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_relink\M} $name]} {
    return relink
  }
  if {[regexp {^u_(regs|cdc_status|cdc_settings)\M} $name]} {
    return host
  }
  if {[regexp {^u_\w+[./]} $name]} {
    return channel
  }
  return ""
}

# find the SRAMs
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set role [sram_role $name]
  if {$role eq ""} {
    error "macros: no role for block $name"
  }
  if {[info exists sram($role)]} {
    error "macros: $name and [$sram($role) getName] both read as $role"
  }
  set sram($role) $inst
  if {[regexp {^lane_(\d+)} $role -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
foreach lane $lanes {
  foreach side {a b} {
    if {![info exists sram(lane_${lane}_$side)]} {
      error "macros: lane $lane has no SRAM $side"
    }
  }
}
foreach index {0 1} {
  if {![info exists sram(store_$index)]} {
    error "macros: store SRAM $index not found"
  }
}
puts "macros: lanes $lanes, [array size sram] SRAMs"

# regions of the cells
# Synthesis names registers and macros by their unit but may leave logic unnamed. Such a cell
# joins the unit of the first named register or macro whose input cone holds it, and the
# center channel if none does.
foreach inst [$block getInsts] {
  set region_of($inst) [name_region [$inst getName]]
}
foreach inst [$block getInsts] {
  if {$region_of($inst) eq ""} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_master [$source getMaster]
      if {$region_of($source) eq "" && ![$source_master isSequential] && ![$source_master isBlock]} {
        set region_of($source) $region_of($inst)
        lappend pending $source
      }
    }
  }
}

# cell area by region at scan-flop size
foreach region [concat [lmap lane $lanes {string cat lane $lane}] relink host channel] {
  set region_area($region) 0.0
}
set claimed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $master_name]} {
    set master [$db findMaster [string map {dfrbp sdfrbp} $master_name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set region $region_of($inst)
  if {$region eq ""} {
    set region channel
  } elseif {[name_region [$inst getName]] eq ""} {
    incr claimed
  }
  if {![info exists region_area($region)]} {
    error "macros: [$inst getName] belongs to $region, which has no band"
  }
  set region_area($region) [expr {$region_area($region) + $area}]
}
puts "macros: $claimed unnamed cells placed in a region by their fan-out"

# band heights
# A column's logic height is shared in proportion to the height that holds each band's cells at
# the density limit, so its bands end at one density. Where that is over the limit, the center
# channel beside the band takes the rest.
set density 0.60
set halo 10.0
set band_gap 20.0
set column_width [expr {double([[$sram(store_0) getMaster] getWidth]) / $dbu}]
set lane_sram_height [expr {double([[$sram(lane_0_a) getMaster] getHeight]) / $dbu}]
set store_sram_height [expr {double([[$sram(store_0) getMaster] getHeight]) / $dbu}]
set core_height [expr {$core_y2 - $core_y1}]

set west_lanes [lrange $lanes 0 end-1]
set east_lane [lindex $lanes end]
foreach lane $lanes {
  set band_area(lane$lane) $region_area(lane$lane)
}
set band_area(lane1) [expr {$band_area(lane1) + $region_area(host)}]
set band_area(relink) $region_area(relink)
foreach band [array names band_area] {
  set least($band) [expr {$band_area($band) / ($density * $column_width) + 2 * $halo}]
}

proc share_height {bands available} {
  upvar least least
  set total 0.0
  foreach band $bands {
    set total [expr {$total + $least($band)}]
  }
  puts [format "macros: bands %s need %.1f um at the density limit and have %.1f um" $bands $total $available]
  set heights {}
  foreach band $bands {
    lappend heights [expr {$least($band) * $available / $total}]
  }
  return $heights
}

set west_bands [lmap lane $west_lanes {string cat lane $lane}]
set west_available [expr {$core_height - [llength $west_lanes] * 2 * $lane_sram_height \
  - ([llength $west_lanes] - 1) * $band_gap}]
foreach band $west_bands height [share_height $west_bands $west_available] {
  set band_height($band) $height
}
set east_available [expr {$core_height - 2 * $store_sram_height - 2 * $lane_sram_height - $band_gap \
  - $keepout - $keepout_spacing}]
foreach band [list relink lane$east_lane] height [share_height [list relink lane$east_lane] $east_available] {
  set band_height($band) $height
}

# a derivative that keeps its released outline keeps its band heights too
if {[info exists ::env(BAND_HEIGHTS)] && $::env(BAND_HEIGHTS) ne ""} {
  foreach {band height} $::env(BAND_HEIGHTS) {
    if {![info exists band_height($band)]} {
      error "macros: BAND_HEIGHTS names $band, which is not a band"
    }
    set band_height($band) $height
    puts [format "macros: band %s held at %.3f um" $band $height]
  }
}

# placement on the manufacturing grid
proc snap {value} {
  global dbu grid
  return [expr {round($value * $dbu / $grid) * $grid}]
}

proc place_sram {inst x y orient} {
  global dbu
  set x [expr {double([snap $x]) / $dbu}]
  set y [expr {double([snap $y]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-2s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

set regions [open $::env(LAYOUT_DIR)/regions.tcl w]

# west column, north to south, A with its pins facing south, B facing north
set west_x $core_x1
set top $core_y2
foreach lane $west_lanes {
  set a_y [expr {$top - $lane_sram_height}]
  set b_y [expr {$a_y - $band_height(lane$lane) - $lane_sram_height}]
  place_sram $sram(lane_${lane}_a) $west_x $a_y R0
  place_sram $sram(lane_${lane}_b) $west_x $b_y MX
  puts $regions [list set region(lane$lane) [list $west_x [expr {$b_y + $lane_sram_height}] \
    [expr {$west_x + $column_width}] $a_y]]
  set top [expr {$b_y - $band_gap}]
}

# east column: the store band at the north, the last lane above the keep-out
# EAST_CHANNEL opens a routing channel between the column's SRAMs and the core's east edge. In the
# 160 MHz grade the placer puts some of the relink's registers in the lane 2 band, and their nets
# cross the SRAM row between the two bands only there.
set east_channel [expr {[info exists ::env(EAST_CHANNEL)] && $::env(EAST_CHANNEL) ne "" ? $::env(EAST_CHANNEL) : 0.0}]
set east_x [expr {$core_x2 - $column_width - $east_channel}]
set store_0_y [expr {$core_y2 - $store_sram_height}]
set store_1_y [expr {$store_0_y - $band_height(relink) - $store_sram_height}]
place_sram $sram(store_0) $east_x $store_0_y R0
place_sram $sram(store_1) $east_x $store_1_y MX
puts $regions [list set region(relink) [list $east_x [expr {$store_1_y + $store_sram_height}] $core_x2 $store_0_y]]

set lane_b_y [expr {$core_y1 + $keepout + $keepout_spacing}]
set lane_a_y [expr {$lane_b_y + $lane_sram_height + $band_height(lane$east_lane)}]
place_sram $sram(lane_${east_lane}_a) $east_x $lane_a_y R0
place_sram $sram(lane_${east_lane}_b) $east_x $lane_b_y MX
puts $regions [list set region(lane$east_lane) [list $east_x [expr {$lane_b_y + $lane_sram_height}] $core_x2 $lane_a_y]]
puts $regions [list set region(channel) [list [expr {$west_x + $column_width}] $core_y1 $east_x $core_y2]]
close $regions

# halos, and hard blockages in the gaps where bands meet back to back
set halo_dbu [expr {round($halo * $dbu)}]
foreach role [array names sram] {
  odb::dbBox_create $sram($role) -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
}
foreach upper [array names sram] {
  set box [$sram($upper) getBBox]
  foreach lower [array names sram] {
    set lower_box [$sram($lower) getBBox]
    set gap [expr {[$box yMin] - [$lower_box yMax]}]
    if {[$lower_box xMin] == [$box xMin] && $gap > 0 && $gap <= round($band_gap * $dbu) + $grid} {
      odb::dbBlockage_create $block [$box xMin] [$lower_box yMax] [$box xMax] [$box yMin]
    }
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# density of each region at scan-flop size, with what the bands pass to the channel
set report [open $::env(LAYOUT_DIR)/regions.rpt w]
set overflow 0.0
foreach band [lsort [array names band_height]] {
  set capacity [expr {($band_height($band) - 2 * $halo) * $column_width}]
  set spill [expr {max(0.0, $band_area($band) - $density * $capacity)}]
  set overflow [expr {$overflow + $spill}]
  puts $report [format "%-8s height %7.2f um  cells %9.0f um2  density %5.1f %%  to the channel %8.0f um2" \
    $band $band_height($band) $band_area($band) [expr {100 * ($band_area($band) - $spill) / $capacity}] $spill]
}
set keepout_x1 [expr {$core_x2 - $keepout}]
set channel_capacity [expr {($east_x - $west_x - $column_width - 2 * $halo) * $core_height \
  + ($keepout_x1 - $keepout_spacing - $east_x) * ($lane_b_y - $halo - $core_y1)}]
set channel_density [expr {($region_area(channel) + $overflow) / $channel_capacity}]
puts $report [format "%-8s width  %7.2f um  cells %9.0f um2  density %5.1f %%  from the bands %8.0f um2" \
  channel [expr {$east_x - $west_x - $column_width}] $region_area(channel) [expr {100 * $channel_density}] $overflow]
close $report
puts [exec cat $::env(LAYOUT_DIR)/regions.rpt]
if {$channel_density > $density} {
  error [format "macros: the channel needs %.1f %% density, over the %.0f %% limit" \
    [expr {100 * $channel_density}] [expr {100 * $density}]]
}

write_db $::env(LAYOUT_DIR)/macros.odb
write_def $::env(LAYOUT_DIR)/macros.def
