# the layout tools read the functional constraints with scan_en and test_mode
# left free, so that the scan enable and the reset bypass get buffer trees and
# shift paths get hold repair
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en is budgeted once on each clock, and the tester holds it steady across
# the edges of both clocks. The hold check of each budget is meant for the
# registers of its own clock alone; setup stays timed against both
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
