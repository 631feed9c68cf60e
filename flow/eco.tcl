source flow/corners.tcl
read_db $::env(ECO_START_DB)
set out $::env(LAYOUT_DIR)

# the patch: cells and nets of the changed cones, placed on free sites
global_route -start_incremental
source $::env(ECO_PATCH)
set rerouted 0
set dropped 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco_escape $name]]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again, $dropped nets left without pins removed"
global_connect
check_placement -verbose

# constraints once the new registers exist, so that their exceptions hold them too
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
global_route -end_incremental -allow_congestion -verbose

# routing of the changed nets; the rest keep their wires
detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $out/drt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $out/drt_antennas.rpt]
}
drt::check_drc -output_file $out/drt_check.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/drt_check.rpt]]

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/final.v

# timing of the result on its own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $out/drt_clock.rpt
report_summary eco ", $violations router violations, antenna violations $antennas, $rerouted nets rerouted"
