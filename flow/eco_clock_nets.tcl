source flow/corners.tcl
read_db $::env(CLOCK_NETS_DB)
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $::env(CLOCK_NETS_SPEF)
set_propagated_clock [all_clocks]
source flow/report.tcl

# slow-corner clock arrival at every register clock pin, by the net that clocks it
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lassign [clock_arrival $pin slow] clock time
  if {$clock eq ""} {
    continue
  }
  set net_object [get_nets -of_objects $pin]
  set net [get_full_name $net_object]
  if {![info exists loads($net)]} {
    lappend leaves $net
    set object($net) $net_object
    set net_clock($net) $clock
  }
  lappend loads($net) $time
  if {![info exists least($clock)]} {
    set least($clock) $time
    set most($clock) $time
  }
  set least($clock) [expr {min($least($clock), $time)}]
  set most($clock) [expr {max($most($clock), $time)}]
}

# the net one level up drives the leaf buffers; its arrival is read at their inputs
set upper {}
foreach net $leaves {
  set drivers [get_pins -of_objects $object($net) -filter "direction==output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  if {![string match sg13g2_buf_* [get_property [$driver instance] ref_name]]} {
    continue
  }
  set input [get_pins -of_objects [$driver instance] -filter "direction==input"]
  set above_object [get_nets -of_objects $input]
  set above [get_full_name $above_object]
  if {[info exists upper_loads($above)]} {
    continue
  }
  lappend upper $above
  set upper_loads($above) {}
  foreach load [get_pins -of_objects $above_object -filter "direction==input"] {
    lassign [clock_arrival $load slow] clock time
    if {$clock ne ""} {
      set net_clock($above) $clock
      lappend upper_loads($above) $time
    }
  }
}

set report [open $::env(CLOCK_NETS_REPORT) w]
foreach clock [lsort [array names least]] {
  puts $report [format "window %s registers min %.4f max %.4f" $clock $least($clock) $most($clock)]
}
foreach kind {leaf upper} nets [list $leaves $upper] {
  foreach net [lsort $nets] {
    set times [expr {$kind eq "leaf" ? $loads($net) : $upper_loads($net)}]
    if {![llength $times]} {
      continue
    }
    set sorted [lsort -real $times]
    puts $report [format "%s %s %s loads %d min %.4f max %.4f" $kind $net $net_clock($net) \
      [llength $times] [lindex $sorted 0] [lindex $sorted end]]
  }
}
close $report
