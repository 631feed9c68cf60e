set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib

# one port wired straight through, its load set at the output
set probe $::env(HANDOFF_WORK)/pin_load_$corner.v
set output [open $probe w]
puts $output "module pin_load (input a, output y);\n  assign y = a;\nendmodule"
close $output
read_verilog $probe
link_design pin_load
create_clock -name probe -period 100
set_input_delay 0 -clock probe [get_ports a]
set_output_delay 0 -clock probe [get_ports y]

proc lumped_delay {load} {
  set_load $load [get_ports y]
  return [get_property [find_timing_paths -rise_from [get_ports a] -to [get_ports y] -path_delay max] arrival]
}

# lumped load at which each clock driver has its delay on the extracted wire, by bisection
set input [open $::env(HANDOFF_CLOCK_DRIVERS)]
set loads [open $::env(HANDOFF_CLOCK_LOADS) w]
while {[gets $input line] >= 0} {
  set options [lassign $line port delay]
  set_driving_cell {*}$options [get_ports a]
  set low 0.0
  set high 1.0
  if {$delay < [lumped_delay $low] || $delay > [lumped_delay $high]} {
    error "handoff pin load: $port driver delay $delay ns lies outside the driver's delays from 0 to $high pF"
  }
  while {$high - $low > 1e-7} {
    set load [expr {($low + $high) / 2}]
    if {[lumped_delay $load] < $delay} {
      set low $load
    } else {
      set high $load
    }
  }
  puts $loads [format "%s %.6f" $port [expr {($low + $high) / 2}]]
}
close $input
close $loads
