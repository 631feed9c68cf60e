set platform $::env(PLATFORM_DIR)
set corner $::env(INTEGRATION_CORNER)

# the block by its abstract and timing model, the cells only for the port drivers
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(INTEGRATION_LEF)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(INTEGRATION_LIB)
read_verilog $::env(INTEGRATION_TOP_V)
link_design dalyan_dep_top
read_sdc $::env(INTEGRATION_TOP_SDC)

set figures [open $::env(INTEGRATION_TIMING) w]

# unconstrained ports and pins
with_output_to_variable text {check_setup -verbose}
foreach line [split [string trimright $text \n] \n] {
  puts $figures "check_setup $line"
}

# worst setup and hold slack of every port
foreach port [concat [all_inputs] [all_outputs]] {
  puts $figures "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts $figures end
close $figures

# worst paths through the block's pins, for the log
report_checks -path_delay max -group_path_count 3 -digits 4
report_checks -path_delay min -group_path_count 3 -digits 4
