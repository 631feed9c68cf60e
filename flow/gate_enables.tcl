source flow/liberty.tcl
set stage $::env(GATE_STAGE)
read_db $::env(LAYOUT_DIR)/$stage.odb

# Before the tree the clocks are ideal, and a gate's clock is as late as its registers'. The tree
# then clocks the gate earlier by the levels below it, so a placed enable path must leave that much.
if {$stage in {floorplan macros global_place scan_stitch place}} {
  source flow/timing.tcl
  set margin $::env(GATE_MARGIN)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source flow/timing.tcl
  set_propagated_clock [all_clocks]
  set margin 0.0
  if {$stage in {grt}} {
    estimate_parasitics -global_routing
  } elseif {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    read_spef $::env(GATE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# setup slack at each clock gate's enable pin, slow corner
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $gates]} {
  error "gate enables: no clock gate in $stage.odb"
}
set report [open $::env(LAYOUT_DIR)/gate_enables_$stage.rpt w]
puts $report [format "%-70s %9s %9s" gate slack_ns net_ns]
set short 0
set worst 1e9
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    error "gate enables: [get_full_name $pin] is not timed"
  }
  set net [expr {$slack - $margin}]
  if {$net < 0} {
    incr short
  }
  set worst [expr {min($worst, $net)}]
  puts $report [format "%-70s %9.3f %9.3f" [get_full_name $gate] $slack $net]
}
close $report
puts [format "gate enables: %d gates at %s, worst enable slack %.3f ns after a margin of %.2f ns, %d short" \
  [llength $gates] $stage $worst $margin $short]
