source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# routing capacity
# Metal2 keeps every track, because the pin edges of the SRAMs need all of it. A cut of 0.65
# there left 45 gcell edges over capacity beside the SRAM pins, and elsewhere use is under 40 %.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# overflow of the last route, from the congestion table
proc route_overflow {script} {
  utl::teeStringBegin
  uplevel 1 $script
  set text [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "grt: no congestion table in the router's report"
  }
  return $overflow
}

set overflow [route_overflow {global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_DIR)/grt_congestion.rpt}]
estimate_parasitics -global_routing
report_summary "global route" ", overflow $overflow"

# repair on the routes' parasitics
global_route -start_incremental
repair_design
# a setup margin where SETUP_MARGIN asks for one
# The 160 MHz grade repairs to 0.15 ns, the amount by which the base's worst setup slack fell
# from global route to sign-off's extraction (0.892 to 0.745 ns in run r006).
set setup_margin {}
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin [list -setup_margin $::env(SETUP_MARGIN)]
}
repair_timing -setup {*}$setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
set overflow [route_overflow {global_route -end_incremental -allow_congestion -verbose}]

# antennas, and the overflow once the nets that took diodes are routed again
repair_antennas sg13g2_antennanp -ratio_margin 30
set overflow [route_overflow {global_route -start_incremental; global_route -end_incremental -allow_congestion -verbose}]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/grt_antennas.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $::env(LAYOUT_DIR)/grt_clock.rpt
report_design_area
report_summary grt ", overflow $overflow, antenna violations $antennas"

set report [open $::env(LAYOUT_DIR)/grt_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "setup_wns_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]"
  puts $report "hold_wns_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]"
}
puts $report "overflow $overflow"
puts $report "antennas $antennas"
close $report

write_db $::env(LAYOUT_DIR)/grt.odb
write_def $::env(LAYOUT_DIR)/grt.def
