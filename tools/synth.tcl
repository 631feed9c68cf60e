# gatesyn tools/synth.tcl NETLIST SDC SOURCES..
lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set out [file dirname $netlist]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# slow corner, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan flops, latches, delay and tri-state cells are left to later steps
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
unset_dont_use sg13g2_slgcp_1

# registers stay as written, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -auto -cells sg13g2_slgcp_1

read_rtl -top dalyan_dep {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $netlist
report_results
report_cell_usage > $out/synth.cells.txt
report_checks -path_count 20 > $out/synth.timing.txt
