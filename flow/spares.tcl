source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/global_place.odb
source $::env(LAYOUT_DIR)/regions.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the design already holds [$inst getName]"
  }
}

# spare plan: the cells of group kinds a and b, and the flops beside the register bank
set plan_lines 0
foreach line [split [exec cat $::env(SPARE_PLAN)] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {a b hclk} || ![string is integer -strict [lindex $line 2]]} {
    error "spares: cannot read the plan line '$line'"
  }
  lassign $line kind cell count
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: the plan names $cell, which the library does not have"
  }
  lappend plan($kind) $cell $count
  incr plan_lines
}
foreach kind {a b hclk} {
  if {![info exists plan($kind)]} {
    error "spares: the plan has no cells for group kind $kind"
  }
}
puts "spares: $plan_lines plan lines read from $::env(SPARE_PLAN)"

# nets that spare flops join: the clock roots, since no tree is built yet, and scan_en
foreach port {clk hclk scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: port $port has no net"
  }
  set port_net($port) [$bterm getNet]
}

# SRAM pin edges, each with the clear strip in front of it
# The strip reaches 30 um past the 10 um halo, beyond the two rows of read capture flops and the
# wires that leave the pins.
set strip [expr {round(40.0 * $dbu)}]
set pin_strips {}
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 10 * $dbu}] \
    [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]]
  if {[$inst getOrient] eq "R0"} {
    lappend pin_strips [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  } else {
    lappend pin_strips [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  }
}
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc overlaps {box areas} {
  lassign $box x1 y1 x2 y2
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) $row
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [$row getSpacing]
}

proc row_at {x y} {
  global rows_at
  if {![info exists rows_at($y)]} {
    return NULL
  }
  foreach row $rows_at($y) {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# grid points
# Columns divide the core width evenly at a pitch of at most 150 um. In each column, every run of
# rows (a band between SRAM halos, the center channel, the strip west of the keep-out) is divided
# evenly the same way, so that every place in the rows is within 75 um of a point in x and in y.
# Where a run ends inside the column, as the strip west of the keep-out does, its points move west
# to 15 um inside the run's end.
set pitch [expr {150.0 * $dbu}]
set margin [expr {15 * $dbu}]
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
set column_pitch [expr {double([$core xMax] - [$core xMin]) / $columns}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {round([$core xMin] + $column * $column_pitch)}]
  set right [expr {round([$core xMin] + ($column + 1) * $column_pitch)}]
  set middle [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]

  # runs of rows in the column, each with the x range that all its rows share there
  set runs {}
  foreach y [lsort -integer [array names rows_at]] {
    set low ""
    foreach row $rows_at($y) {
      set box [$row getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right} {
        set low [expr {$low eq "" ? max($left, [$box xMin]) : min($low, max($left, [$box xMin]))}]
        set high [expr {min($right, [$box xMax])}]
      }
    }
    if {$low eq ""} {
      continue
    }
    if {[llength $runs] > 0 && [lindex $runs end 1] == $y} {
      lassign [lindex $runs end] y1 y2 run_low run_high
      lset runs end [list $y1 [expr {$y + $row_height}] [expr {max($run_low, $low)}] [expr {min($run_high, $high)}]]
    } else {
      lappend runs [list $y [expr {$y + $row_height}] $low $high]
    }
  }

  set row 0
  foreach run $runs {
    lassign $run y1 y2 low high
    set x [expr {max($low + $margin, min($high - $margin, $middle))}]
    set count [expr {int(ceil(($y2 - $y1) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {round($y1 + ($index + 0.5) * double($y2 - $y1) / $count)}]
      lappend points [list $column $row $x $y]
      incr row
    }
  }
}
puts "spares: $columns columns at [format %.2f [expr {$column_pitch / $dbu}]] um, [llength $points] grid points"

# cells of a group as a compact cluster of three rows at its point, on the row at the point and
# the rows above and below, each row's cells abutted and centered on the point
proc place_cluster {insts x y} {
  global row_height site_width dbu
  set lines {{} {} {}}
  set widths {0 0 0}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set shortest 0
    for {set line 1} {$line < 3} {incr line} {
      if {[lindex $widths $line] < [lindex $widths $shortest]} {
        set shortest $line
      }
    }
    lset lines $shortest [concat [lindex $lines $shortest] [list $inst]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  set base [row_base $x $y]
  foreach line {0 1 2} offset {0 1 -1} {
    set row_y [expr {$base + $offset * $row_height}]
    set row [row_at $x $row_y]
    if {$row eq "NULL"} {
      error "spares: no row at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] for a cluster"
    }
    set row_box [$row getBBox]
    set left [expr {[$row_box xMin] + round(double($x - [lindex $widths $line] / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    foreach inst [lindex $lines $line] {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }
}

# lower edge of the row that holds a point, moved in by a row where the point is at a run's end
proc row_base {x y} {
  global rows_at row_height dbu
  foreach row_y [array names rows_at] {
    if {$y >= $row_y && $y < $row_y + $row_height && [row_at $x $row_y] ne "NULL"} {
      set base $row_y
      break
    }
  }
  if {![info exists base]} {
    error "spares: no row holds the point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  if {[row_at $x [expr {$base - $row_height}]] eq "NULL"} {
    incr base $row_height
  } elseif {[row_at $x [expr {$base + $row_height}]] eq "NULL"} {
    incr base -$row_height
  }
  return $base
}

# group: its tie cells, its cells by the plan, every gate input on one of the two tie nets in turn
# and its output open, and its flops on the clock root with scan_en on SCE
set spare_insts {}
set spare_flops {}
set untouched_nets {}
proc make_group {name kind clock x y} {
  global block db plan port_net spare_insts spare_flops untouched_nets
  set ties {}
  foreach level {hi lo} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} value {high low} {
    set tie [odb::dbInst_create $block [$db findMaster $master] spare_tie_${name}_$level]
    set net($level) [odb::dbNet_create $block spare_${name}_$value]
    [$tie findITerm $pin] connect $net($level)
    lappend ties $tie
    lappend untouched_nets $net($level)
  }
  set members $ties
  set turn 0
  foreach {cell count} $plan($kind) {
    set master [$db findMaster $cell]
    set type [regsub {_\d+$} [regsub {^sg13g2_} $cell ""] ""]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
      lappend members $inst
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $port_net($clock)
        [$inst findITerm D] connect $net(lo)
        [$inst findITerm RESET_B] connect $net(hi)
        [$inst findITerm SCE] connect $port_net(scan_en)
        lappend spare_flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net([lindex {lo hi} [expr {$turn % 2}]])
          incr turn
        }
      }
      lappend spare_insts $inst
    }
  }
  set spare_insts [concat $spare_insts $ties]
  place_cluster $members $x $y
}

set groups 0
foreach point $points {
  lassign $point column row x y
  if {[overlaps [list $x $y $x $y] $pin_strips]} {
    error "spares: grid point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies in front of an SRAM's pins"
  }
  set kind [expr {($column + $row) % 2 ? "b" : "a"}]
  make_group [format g%02d_%02d $column $row] $kind clk $x $y
  set group_point($column,$row) [list $x $y]
  incr groups
}

# spare flops on hclk beside the register bank: at the hclk registers' median place, moved east
# past a group that stands there
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} {
    return [clock_port [[$inst findITerm A] getNet]]
  }
  if {[regexp {^sg13g2_s?lgcp_1$} [[$inst getMaster] getName]]} {
    return [clock_port [[$inst findITerm CLK] getNet]]
  }
  return ""
}
set hclk_x {}
set hclk_y {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[clock_port [$clock_pin getNet]] eq "hclk"} {
    lassign [$inst getLocation] x y
    lappend hclk_x $x
    lappend hclk_y $y
  }
}
if {[llength $hclk_x] == 0} {
  error "spares: no register on hclk"
}
set middle [expr {[llength $hclk_x] / 2}]
set x [lindex [lsort -integer $hclk_x] $middle]
set y [lindex [lsort -integer $hclk_y] $middle]
foreach key [array names group_point] {
  lassign $group_point($key) group_x group_y
  if {abs($group_x - $x) < 30 * $dbu && abs($group_y - $y) < 4 * $row_height} {
    set x [expr {$group_x + 30 * $dbu}]
  }
}
if {[overlaps [list $x $y $x $y] [concat $pin_strips $halos $blockages]]} {
  error "spares: the hclk registers' median place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is no place for spares"
}
make_group hclk hclk hclk $x $y
puts [format "spares: %d hclk registers, their spare flops at %.2f %.2f um" [llength $hclk_x] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# gates and tie cells, and the tie nets, kept as they are by every later step
foreach inst $spare_insts {
  set_dont_touch [$inst getName]
}
foreach net $untouched_nets {
  set_dont_touch [$net getName]
}

# legalization with the logic, after which every spare is held where it stands, so that the later
# stages' legalization leaves it there
set spares [concat $spare_insts $spare_flops]
foreach inst $spares {
  set place($inst) [$inst getLocation]
}
detailed_placement
check_placement -verbose
set moved 0
set farthest 0
foreach inst $spares {
  lassign $place($inst) x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > 0} {
    incr moved
  }
  set farthest [expr {max($farthest, $distance)}]
  $inst setPlacementStatus FIRM
}
puts [format "spares: legalization moved %d of %d spares, at most %.2f um" $moved [llength $spares] \
  [expr {$farthest / double($dbu)}]]

# no spare in a halo, the keep-out, a band gap or in front of an SRAM's pins
set misplaced {}
foreach inst $spares {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [concat $pin_strips $halos $blockages]]} {
    lappend misplaced [$inst getName]
  }
}
if {[llength $misplaced] > 0} {
  error "spares: [llength $misplaced] spares in a halo, blockage or pin strip: [lrange $misplaced 0 4]"
}
foreach inst $spare_insts {
  if {![$inst isDoNotTouch]} {
    error "spares: [$inst getName] is not dont_touch"
  }
}

# reach: the farthest place in a row from its nearest group, in x or in y, sampled every ten sites,
# which also covers the cells that later stages add
foreach key [array names group_point] {
  lassign $group_point($key) x y
  lappend near([expr {int(($x - [$core xMin]) / $column_pitch)}]) [list $x $y]
}
set step [expr {10 * $site_width}]
set reach 0
set far_samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set samples [list [$box xMax]]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend samples $x
  }
  foreach x $samples {
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_pitch))}]
    set best ""
    foreach neighbor [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![info exists near($neighbor)]} {
        continue
      }
      foreach point $near($neighbor) {
        set distance [expr {max(abs([lindex $point 0] - $x), abs([lindex $point 1] - $y))}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
    if {$best > $reach} {
      set reach $best
      set farthest [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$best > 75 * $dbu} {
      incr far_samples
    }
  }
}
puts [format "spares: every place in the rows within %.1f um of a group in x and in y (farthest at %.2f %.2f um), %d samples beyond 75 um" \
  [expr {$reach / double($dbu)}] {*}$farthest $far_samples]
if {$reach > 80 * $dbu} {
  error [format "spares: a place in the rows is %.1f um from the nearest group" [expr {$reach / double($dbu)}]]
}

# report: groups, cells by type, area, flops by clock
set report [open $::env(LAYOUT_DIR)/spares.rpt w]
puts $report "groups $groups on a grid of $columns columns, and one of hclk flops"
set total 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr count_of [$master getName]
  dict set area_of [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach master [lsort [dict keys $count_of]] {
  set area [expr {[dict get $count_of $master] * [dict get $area_of $master]}]
  set total [expr {$total + $area}]
  puts $report [format "cell %-18s %5d  %9.1f um2" $master [dict get $count_of $master] $area]
}
puts $report [format "cells %d  area %.1f um2" [llength $spares] $total]
foreach clock {clk hclk} {
  set flops 0
  foreach inst $spare_flops {
    if {[[$inst findITerm CLK] getNet] eq $port_net($clock)} {
      incr flops
    }
  }
  puts $report "flops on $clock $flops"
}
puts $report [format "reach %.1f um" [expr {$reach / double($dbu)}]]
close $report
puts [exec cat $::env(LAYOUT_DIR)/spares.rpt]

# density of each region with the spares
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
set report [open $::env(LAYOUT_DIR)/regions_spares.rpt w]
foreach name [lsort [array names region]] {
  lassign $region($name) x1 y1 x2 y2
  puts $report [format "%-8s cells %9.0f um2 in %9.0f um2  %5.1f %%" $name $cell_area($name) \
    [expr {($x2 - $x1) * ($y2 - $y1)}] [expr {100.0 * $cell_area($name) / (($x2 - $x1) * ($y2 - $y1))}]]
}
close $report
puts [exec cat $::env(LAYOUT_DIR)/regions_spares.rpt]

write_db $::env(LAYOUT_DIR)/global_place.odb
write_def $::env(LAYOUT_DIR)/global_place.def
write_def $::env(LAYOUT_DIR)/spares.def
