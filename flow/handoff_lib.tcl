source flow/handoff_corner.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# functional constraints of this corner without drivers and derates
# A driving cell on the clock ports would go into every arc of the model, and the chip derates
# the block's arcs as it does its own cells.
set sdc $::env(HANDOFF_MODEL_SDC)
set input [open $::env(HANDOFF_SDC)]
set output [open $sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  error "handoff lib: $::env(HANDOFF_SDC) has no driving cell or derate to leave out"
}

utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $messages message]} {
  error "handoff lib: $sdc does not read cleanly: $message"
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
