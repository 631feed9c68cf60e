source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/place.odb
source flow/timing.tcl
source flow/report.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# trees of clk and hclk
# Leaves drive eight pins at most, the library's fanout limit. A limit on the distance between
# buffers is left out, because this router's tree builder then grew 24 to 32 levels deep.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers' mean latency of clk at the slow corner
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lassign [clock_arrival $pin slow] clock time
  if {$clock eq "clk"} {
    set total [expr {$total + $time}]
    incr count
  }
}
set mean [expr {$total / $count}]

# tree nets above a pin, leaf first, as {net driver arrival}
proc tree_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      lassign [clock_arrival [get_ports [$port getName]] slow] clock time
      lappend chain [list $net $port $time]
      break
    }
    set inst [$driver getInst]
    lassign [clock_arrival [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slow] clock time
    lappend chain [list $net $inst $time]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# location of a tree cell or of the clock port
proc location_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

# whether a tree net can take one more load within the fanout limit of 8
proc has_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return [expr {$loads < 8}]
}

# removes tree buffers that drive nothing any more, upwards from a net
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# SRAM clock branches
# Each SRAM clock pin leaves its leaf and hangs on a branch from a higher tree net, so that it
# arrives 0.4 to 0.8 ns before the registers at the slow corner. That gives the read more time
# and the write data and address their hold. The branch has a buffer every 450 um and its last
# one at the pin; its tap moves up or down the tree until the pin arrives within 0.1 ns of 0.6 ns early.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [expr {$mean - 0.6}]
set spacing [expr {450.0 * $dbu}]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set index 0
foreach sram $srams {
  set name [$sram getName]
  set clock_pin [$sram findITerm A_CLK]
  set chain [tree_above $clock_pin]
  set leaf [$clock_pin getNet]

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set end_y [expr {[$sram getOrient] eq "R0" ? [$box yMin] - 12 * $dbu : [$box yMax] + 12 * $dbu}]
  lassign [location_of [lindex $chain end 1]] root_x root_y
  set stages [expr {max(1, int(ceil((abs($root_x - $pin_x) + abs($root_y - $end_y)) / $spacing)))}]

  # first tap at an assumed 0.13 ns a stage, on a net with room for one more load
  set level ""
  for {set up 0} {$up < [llength $chain]} {incr up} {
    if {![has_room [lindex $chain $up 0]]} {
      continue
    }
    set error [expr {abs([lindex $chain $up 2] + 0.13 * $stages - $target)}]
    if {$level eq "" || $error < $least} {
      set level $up
      set least $error
    }
  }
  lassign [lindex $chain $level] tap driver
  lassign [location_of $driver] tap_x tap_y

  $clock_pin disconnect
  $clock_pin connect $tap
  set load [get_pins $name/A_CLK]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set x [expr {($tap_x + ($pin_x - $tap_x) * $share) / double($dbu)}]
    set y [expr {($tap_y + ($end_y - $tap_y) * $share) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location [list $x $y] \
      -buffer_name sram_clock_${index}_$stage -net_name sram_clock_${index}_$stage]
    set load [get_pins [get_full_name $buffer]/A]
  }
  set first [$block findInst [get_full_name $buffer]]

  # each tap is tried once, and the branch ends on the best
  set tried [dict create]
  while {1} {
    estimate_parasitics -placement
    lassign [clock_arrival [get_pins $name/A_CLK] slow] clock arrival
    dict set tried $level [expr {abs($arrival - $target)}]
    set step [expr {$arrival > $target ? 1 : -1}]
    set next [expr {$level + $step}]
    while {$next >= 0 && $next < [llength $chain] && ![has_room [lindex $chain $next 0]]} {
      incr next $step
    }
    if {abs($arrival - $target) <= 0.1 || $next < 0 || $next >= [llength $chain] || [dict exists $tried $next]} {
      set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
      if {$best == $level} {
        break
      }
      set next $best
    }
    set level $next
    lassign [lindex $chain $level] tap driver
    set input [$first findITerm A]
    $input disconnect
    $input connect $tap
    lassign [location_of $driver] tap_x tap_y
    $first setLocation $tap_x $tap_y
  }
  drop_unloaded $leaf
  puts [format "clock tree: %s on a branch of %d buffers from tree level %d, %.3f ns before the registers" \
    $name $stages $level [expr {$mean - $arrival}]]
  incr index
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock pins 0.4 to 0.8 ns before the registers at the slow corner
report_clock_arrivals $::env(LAYOUT_DIR)/clock_tree.rpt
foreach pin [get_pins -hierarchical */A_CLK] {
  lassign [clock_arrival $pin slow] clock arrival
  set early [expr {$mean - $arrival}]
  if {$early < 0.4 || $early > 0.8} {
    error [format "clock tree: %s arrives %.3f ns before the registers" [get_full_name $pin] $early]
  }
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LAYOUT_DIR)/clock_tree.odb
write_def $::env(LAYOUT_DIR)/clock_tree.def
