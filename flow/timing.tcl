# wire models of the platform, signals on Metal2 to Metal5
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# constraints
# Behind the tree, port budgets count from the registers' mean clock arrival, so the wires are
# estimated before the constraints are read. A constraint that warns, such as a name that
# matches nothing, stops the flow.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
}
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\]]*\].*$} $sdc_messages warning]} {
  error "timing: the constraints do not read cleanly: $warning"
}
