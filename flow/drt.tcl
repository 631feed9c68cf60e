source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/grt.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

# only a clean global route goes on
# Setup may miss by up to 0.1 ns here, since it reads better once extracted; hold and overflow may not miss.
set figures [dict create {*}[exec cat $::env(LAYOUT_DIR)/grt_summary.txt]]
set faults {}
if {[dict get $figures overflow] > 0} {
  lappend faults "overflow [dict get $figures overflow]"
}
if {[dict get $figures setup_wns_slow] < -0.1} {
  lappend faults "setup WNS [dict get $figures setup_wns_slow] ns at the slow corner"
}
foreach corner {slow fast} {
  if {[dict get $figures hold_wns_$corner] < 0} {
    lappend faults "hold WNS [dict get $figures hold_wns_$corner] ns at the $corner corner"
  }
}
if {[llength $faults] > 0} {
  error "drt: the global route is not ready for detailed routing: [join $faults {, }]"
}

# fill before routing, without decap cells, which break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $::env(LAYOUT_DIR)/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
drt::check_drc -output_file $::env(LAYOUT_DIR)/drt_check.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $::env(LAYOUT_DIR)/drt_check.rpt]]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/drt_antennas.rpt]

# the database and DEF are written ahead of extraction, which drops the router's patches
# (as final, or under ROUTED_NAME where a later stage finishes the layout)
set routed $::env(LAYOUT_DIR)/[expr {[info exists ::env(ROUTED_NAME)] ? $::env(ROUTED_NAME) : "final"}]
write_db $routed.odb
write_def $routed.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $routed.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed.spef
read_spef $routed.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $::env(LAYOUT_DIR)/drt_clock.rpt
report_summary drt ", $violations router violations, antenna violations $antennas"
