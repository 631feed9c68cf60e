source flow/corners.tcl
read_db $::env(METAL_START_DB)
set out $::env(LAYOUT_DIR)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the patch: spare pins moved between nets, nothing placed
global_route -start_incremental
source $::env(METAL_PATCH)
set rerouted 0
foreach name $eco_touched {
  set net [eco_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "metal eco: $rerouted nets to route again"
if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the patch changed the cell count"
}

set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
global_route -end_incremental -allow_congestion -verbose

# antennas are cured by the router's layer changes and metal bridges, never by diodes
detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $out/drt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $out/drt_antennas.rpt]
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: antenna repair changed the cell count"
}
drt::check_drc -output_file $out/drt_check.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/drt_check.rpt]]

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/final.v

# timing on its own extraction, with the new nets' paths
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set new_nets [get_nets metal_*]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay max -scenes $corner -through $new_nets -group_path_count 8 -endpoint_path_count 1 \
    -format end -digits 3 > $out/new_paths_$corner.rpt
  report_checks -path_delay max -scenes $corner -through $new_nets -digits 3 -format full_clock_expanded \
    >> $out/new_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $out/drt_clock.rpt
report_summary metal ", $violations router violations, antenna violations $antennas, $rerouted nets rerouted"
