source flow/corners.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# the relink's compare stage and the status crossing, at the slow corner
report_checks -path_delay max -scenes slow -to [get_pins {u_relink.compare_counted*/D u_relink.compare_term*/D}] -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -from [get_cells {u_cdc_status.g_counter*.count_hold* u_cdc_status.cut_hold* u_cdc_status.fifth*hold*}] -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -from [get_cells u_cdc_settings.settings_hold*] -format full_clock_expanded -digits 3
foreach corner {slow fast} {
  puts "paths: $corner setup WNS [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] hold WNS [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]"
}
