source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/clock_tree.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_summary "clock tree"

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# slew, load and fanout of the nets that the tree moved
repair_design

# setup at the slow corner, hold at both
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
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_arrivals $::env(LAYOUT_DIR)/cts_clock.rpt
report_design_area
report_summary cts

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def
