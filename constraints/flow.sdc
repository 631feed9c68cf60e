# the layout tools read the functional constraints with scan_en and test_mode
# left free, so that the scan enable and the reset bypass get buffer trees and
# shift paths get hold repair
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en is budgeted once on each clock, and each budget is meant for the
# registers of its own clock alone. In this functional-clock view a setup check
# from one clock to the other would compare edges of 20 ns and 7.14 ns that the
# tester never uses, so both checks are cut here; the capture mode of sign-off
# times them at its own 40 ns clocks
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
