source flow/handoff_corner.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# functional constraints of this corner without drivers
# A driving cell on the clock ports would go into every arc of the model.
set sdc $::env(HANDOFF_MODEL_SDC)
set input [open $::env(HANDOFF_SDC)]
set output [open $sdc w]
set drivers {}
set derates 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend drivers $line
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    incr derates
  }
  puts $output $line
}
close $input
close $output
if {[llength $drivers] == 0 || $derates == 0} {
  error "handoff lib: $::env(HANDOFF_SDC) has [llength $drivers] driving cells to leave out and $derates derates to keep"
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

# worst endpoint of each bounded input, registers and SRAMs against every endpoint
# The model's arcs end at registers and SRAMs only, while the maximum delay also bounds paths that
# end at other pins, such as the test-mode reset multiplexer behind the synchronizer.
set checked [dict create]
foreach cell [concat [all_registers -cells] [get_cells -filter is_memory==1]] {
  dict set checked [get_full_name $cell] 1
}
set endpoints [open $::env(HANDOFF_BOUND_ENDPOINTS) w]
set bounds 0
foreach line [split [exec cat $sdc] \n] {
  if {![regexp {^set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_ports (\w+)\]$} [string trim $line] -> port]} {
    continue
  }
  set register_slack INF
  set register_end none
  set worst_slack INF
  set worst_end none
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_end [get_full_name $pin]
    }
    if {[dict exists $checked [get_full_name [get_cells -of_objects $pin]]] && $slack < $register_slack} {
      set register_slack $slack
      set register_end [get_full_name $pin]
    }
  }
  puts $endpoints "$port $register_slack $register_end $worst_slack $worst_end"
  incr bounds
}
close $endpoints
puts "handoff lib: $bounds bounded inputs, worst endpoints in $::env(HANDOFF_BOUND_ENDPOINTS)"

# driver delay of each clock port on its extracted wire, without derates
# The wire from a clock port to the root of its tree is long and resistive, so the driver sees less
# than its whole capacitance. A top drives the model's pin capacitance as one lumped load and would
# delay the clock, so each clock pin takes the load at which the driver has this delay instead
# (flow/handoff_pin_load.tcl, scripts/handoff_lib_loads.py).
set_propagated_clock [all_clocks]
unset_timing_derate
foreach line $drivers {
  eval $line
}
set loads [open $::env(HANDOFF_CLOCK_DRIVERS) w]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set options {}
    foreach line $drivers {
      if {![regexp {^\s*set_driving_cell\s+(.*?)\s+\[(.*)\]\s*$} $line -> cell_options objects]} {
        error "handoff lib: unparsed driving cell: $line"
      }
      if {[lsearch -exact [lmap object [eval $objects] {get_full_name $object}] $name] >= 0} {
        set options $cell_options
      }
    }
    if {$options eq ""} {
      error "handoff lib: clock port $name has no driving cell in $::env(HANDOFF_SDC)"
    }
    with_output_to_variable text {
      report_checks -path_delay min -format full_clock_expanded -digits 6 \
        -to [all_registers -rise_clock $clock -edge_triggered -data_pins]
    }
    set pattern "^\\s+(\[0-9.\]+)\\s+\[-0-9.\]+ \\^ [string map {[ {\[} ] {\]}} $name] \\(in\\)\$"
    if {![regexp -line $pattern $text -> delay]} {
      error "handoff lib: no rising driver delay of clock port $name in the path to its registers"
    }
    puts $loads "$name $delay $options"
  }
}
close $loads
puts "handoff lib: driver delay of each clock port in $::env(HANDOFF_CLOCK_DRIVERS)"
