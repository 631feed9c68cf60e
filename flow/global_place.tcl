source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/power_grid.odb
source flow/timing.tcl
source $::env(LAYOUT_DIR)/regions.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# capture flops of the SRAM read data
# Each flop that takes an A_DOUT pin is fixed in one of the two rows in front of the pin edge,
# beside its pin, before the rest is placed. Left to the placer, it follows its fan-out and
# leaves a long wire on the read path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set captured 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  set facing_south [expr {[$sram getOrient] eq "R0"}]
  if {$facing_south} {
    set edge [expr {[$box yMin] - $halo}]
  } else {
    set edge [expr {[$box yMax] + $halo}]
  }

  # the two rows nearest the pin edge
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_south && [$row_box yMax] <= $edge} {
      lappend rows [list [expr {$edge - [$row_box yMax]}] $row]
    } elseif {!$facing_south && [$row_box yMin] >= $edge} {
      lappend rows [list [expr {[$row_box yMin] - $edge}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set lines {}
  foreach item $rows {
    set line [[[lindex $item 1] getBBox] yMin]
    if {$line ni $lines} {
      lappend lines $line
    }
  }
  set lines [lrange $lines 0 1]

  # flops in pin order, alternating between the rows
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$flop getMaster] isSequential] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "global place: [$sram getName]/[[$iterm getMTerm] getName] drives more than the D pin of one flop"
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $flop]
  }
  set index 0
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item x flop
    set line [lindex $lines [expr {$index % 2}]]
    set width [[$flop getMaster] getWidth]
    set placed 0
    foreach candidate $rows {
      set row [lindex $candidate 1]
      set row_box [$row getBBox]
      if {[$row_box yMin] != $line} {
        continue
      }
      set site [$row getSpacing]
      set left [expr {[$row_box xMin] + round(double($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
      if {$left >= [$row_box xMin] && $left + $width <= [$row_box xMax]} {
        $flop setOrient [$row getOrient]
        $flop setLocation $left $line
        $flop setPlacementStatus FIRM
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "global place: no row in front of [$sram getName] for [$flop getName]"
    }
    incr index
    incr captured
  }
}
puts "global place: $captured SRAM capture flops fixed at their pins"

# The bands were sized for 60 % at scan-flop size, so the placer may fill them to that.
global_placement -timing_driven -density 0.60

# density of each region after placement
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
