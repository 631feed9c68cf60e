# clock arrival at a pin, midway between early and late, as {clock time}
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}

# register latency by clock and corner, and how early each SRAM clock pin is against it
proc report_clock_arrivals {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    array unset total
    array unset count
    array unset least
    array unset most
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      lassign [clock_arrival $pin $corner] clock time
      if {$clock eq ""} {
        continue
      }
      if {![info exists total($clock)]} {
        set total($clock) 0.0
        set count($clock) 0
        set least($clock) $time
        set most($clock) $time
      }
      set total($clock) [expr {$total($clock) + $time}]
      incr count($clock)
      set least($clock) [expr {min($least($clock), $time)}]
      set most($clock) [expr {max($most($clock), $time)}]
    }
    foreach clock [lsort [array names total]] {
      set mean($corner,$clock) [expr {$total($clock) / $count($clock)}]
      puts $report [format "%-4s %-4s registers %5d  latency min %.3f mean %.3f max %.3f ns" $corner $clock \
        $count($clock) $least($clock) $mean($corner,$clock) $most($clock)]
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
      lassign [clock_arrival $pin $corner] clock time
      puts $report [format "%-4s %-48s %.3f ns, %.3f ns before the registers' mean" $corner \
        [get_full_name $pin] $time [expr {$mean($corner,$clock) - $time}]]
    }
  }
  close $report
  puts [exec cat $file]
}

# worst and total slack by corner, cells and area, on one line
proc report_summary {stage {extra ""}} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst($corner,$side) [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total($corner,$side) [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
  }
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "summary %s: setup WNS %.3f TNS %.2f (slow), WNS %.3f TNS %.2f (fast); hold WNS %.3f TNS %.2f (slow), WNS %.3f TNS %.2f (fast); %d cells, %.0f um2%s" \
    $stage $worst(slow,max) $total(slow,max) $worst(fast,max) $total(fast,max) \
    $worst(slow,min) $total(slow,min) $worst(fast,min) $total(fast,min) $cells $area $extra]
}
