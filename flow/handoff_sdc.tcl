source flow/handoff_corner.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# the project's constraints of the mode, timed on the routed tree
set source_sdc $::env(HANDOFF_CONSTRAINTS)/$::env(HANDOFF_MODE).sdc
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $source_sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $messages message]} {
  error "handoff sdc: $source_sdc does not read cleanly: $message"
}
set_propagated_clock [all_clocks]

# early and late clock arrival at the registers, SRAMs included, averaged
proc mean_arrivals {clock} {
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> name pin_early pin_late] && $name eq $clock} {
      incr count
      set early [expr {$early + $pin_early}]
      set late [expr {$late + $pin_late}]
    }
  }
  if {$count == 0} {
    error "handoff sdc: no register is clocked by $clock"
  }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]
  set helper [mean_clock_arrival $clock]
  if {abs(($early + $late) / 2 - $helper) > 0.0005} {
    error "handoff sdc: mean arrival of $clock is [expr {($early + $late) / 2}] here and $helper in the constraints"
  }
  return [list $early $late]
}

# Port delays that count from the registers' mean clock arrival become numbers from the clock
# port's edge. The constraints' reference is derated like any clock path, so a late input and
# an early output take the late arrival, and the other checks the early one.
proc rewrite_line {line} {
  global reference
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    return {}
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set reference($name) [list $clock {*}[mean_arrivals $clock]]
    return {}
  }
  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.*)$} $line -> command name side value rest]} {
    if {![info exists reference($name)]} {
      error "handoff sdc: \$$name is used before it is set: $line"
    }
    lassign $reference($name) clock early late
    switch $command,$side {
      set_input_delay,-max {set delay [expr {$value + $late}]}
      set_input_delay,-min {set delay [expr {$value + $early}]}
      set_output_delay,-max {set delay [expr {$value - $early}]}
      set_output_delay,-min {set delay [expr {$value - $late}]}
    }
    return [list [format "%s -clock %s %s %.4f %s" $command $clock $side $delay $rest]]
  }
  if {[regexp {^\s*[^#].*(\$|at_mean_arrival|mean_clock_arrival|^\s*source\s)} $line]} {
    error "handoff sdc: no plain form for: $line"
  }
  return [list $line]
}

set input [open $source_sdc]
set lines {}
while {[gets $input line] >= 0} {
  lappend lines {*}[rewrite_line $line]
}
close $input
while {[lindex $lines 0] eq ""} {
  set lines [lrange $lines 1 end]
}

set arrivals [join [lmap name [lsort [array names reference]] {
  format "%s %.4f to %.4f ns" {*}$reference($name)
}] ", "]
set output [open $::env(HANDOFF_SDC) w]
puts $output "# $::env(HANDOFF_MODE) mode at $::env(HANDOFF_CORNER), written by flow/handoff_sdc.tcl from $source_sdc and the routed layout"
puts $output "# port delays count from the clock port and include the registers' mean clock arrival, early to late ($arrivals)"
puts $output ""
puts $output [join $lines \n]
puts $output ""
puts $output "# clocks propagated through the routed tree, which the port delays assume"
puts $output "set_propagated_clock \[all_clocks\]"
close $output

# worst setup and hold slack at every port but the clocks, under the project's constraints
# With the clock reference on a register, an output path shares its clock tree with the reference
# and earns that part back from the derate. The plain numbers earn nothing, so outputs may read
# lower by up to the widest early to late spread of the arrivals.
set spread [tcl::mathfunc::max {*}[lmap name [array names reference] {
  expr {[lindex $reference($name) 2] - [lindex $reference($name) 1]}
}]]
set rows {}
foreach port [all_inputs -no_clocks] {
  lappend rows [format "%-16s input  %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
foreach port [all_outputs] {
  lappend rows [format "%-16s output %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
set slacks [open $::env(HANDOFF_SLACKS) w]
puts $slacks [format "# output spread %.6f" $spread]
puts $slacks [join [lsort -dictionary $rows] \n]
close $slacks
