source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/scan_stitch.odb
source flow/timing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# every endpoint has a constraint
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "place: unconstrained endpoints"
}

# a buffer at every port
buffer_ports

# slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net, and each net one grid
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner with sign-off's 5 % derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def
