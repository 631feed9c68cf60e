source flow/handoff_corner.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# functional constraints of this corner without drivers
# A driving cell on the clock ports would go into every arc of the model.
set sdc $::env(HANDOFF_MODEL_SDC)
set input [open $::env(HANDOFF_SDC)]
set output [open $sdc w]
set drivers 0
set derates 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    incr derates
  }
  puts $output $line
}
close $input
close $output
if {$drivers == 0 || $derates == 0} {
  error "handoff lib: $::env(HANDOFF_SDC) has $drivers driving cells to leave out and $derates derates to keep"
}

utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $messages message]} {
  error "handoff lib: $sdc does not read cleanly: $message"
}

# model with the derates
# The writer applies the derates to the setup, hold, pulse and period checks only. The clock tree
# and clock-to-output arcs are written without them, and the chip derates those as its own cells.
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_MODEL_LIB)

# checks of the inputs bounded without clock latency, from ideal clocks
unset_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_IDEAL_LIB)
