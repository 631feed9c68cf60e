# slack histogram and the worst setup endpoints by unit at the slow corner, of one stage's database
source flow/liberty.tcl
read_db $::env(TRIAL_DB)
if {[info exists ::env(TRIAL_CLOCKS_BUILT)]} {
  set ::clock_tree_built 1
}
source flow/timing.tcl
if {[info exists ::env(TRIAL_CLOCKS_BUILT)]} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# endpoint slacks, worst first
set rows {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < 1e30} {
    lappend rows [list $slack [get_full_name $pin]]
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack ne "" && $slack < 1e30} {
    lappend rows [list $slack [get_full_name $port]]
  }
}
set rows [lsort -real -index 0 $rows]

# histogram in steps of 0.1 ns up to 1 ns
array set bins {}
foreach row $rows {
  set bin [expr {min(10, int(floor([lindex $row 0] / 0.1)))}]
  incr bins($bin)
}
puts "trial: endpoints [llength $rows]"
foreach bin [lsort -integer [array names bins]] {
  puts [format "trial: slack %+.1f to %+.1f ns  %6d" [expr {$bin * 0.1}] [expr {$bin * 0.1 + 0.1}] $bins($bin)]
}

# worst endpoints, with the startpoint and the share of wire on the path
set count [expr {[info exists ::env(TRIAL_COUNT)] ? $::env(TRIAL_COUNT) : 50}]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slack endpoint
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "trial: %+.3f %s <- %s" $slack $endpoint $start]
}
