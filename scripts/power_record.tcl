set platform $::env(PLATFORM_DIR)
set out $::env(POWER_DIR)

proc input_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "power record: input '$path' is missing or unreadable"
  }
  return $path
}
proc input_variable {variable} {
  input_file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}

# routed layout on the kit's views
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef [input_file $platform/lef/$lef.lef]
}
read_def [input_variable POWER_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# typical corner, with the SRAM views that sign-off's power run reads
foreach lib $::env(POWER_LIBS) {
  read_liberty [input_file $lib]
}
set spef [input_variable POWER_SPEF]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Sign-off's power run has no clocks: its ports carry their drivers and loads only, and every
# pin takes the activity of the gate-level simulation. The same is done here.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [input_variable POWER_PORTS_SDC]
namespace eval ::so {}
source [input_variable POWER_ACTIVITY]

# registers, clock gates and SRAMs
set registers {}
set clock_pin_of [dict create]
set gates {}
set srams {}
foreach inst [get_cells *] {
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    lappend srams $inst
  } elseif {[get_property $inst is_clock_gate]} {
    lappend gates $inst
  } else {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        lappend registers $inst
        dict set clock_pin_of [get_full_name $inst] $pin
        break
      }
    }
  }
}
puts "power record: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs"
if {![llength $registers] || ![llength $gates] || ![llength $srams]} {
  error "power record: registers, clock gates or SRAMs not found"
}

# activity as annotated
set missing {}
set pin_file [open $out/pins.tsv w]
puts $pin_file [join {instance kind master pin direction density_per_s duty origin} \t]
foreach kind {register gate sram} list [list $registers $gates $srams] {
  foreach inst $list {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    foreach pin [get_pins -quiet -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      lassign [get_property $pin activity] density duty origin
      set port [get_property $pin lib_pin_name]
      puts $pin_file [join [list $name $kind $master $port $direction $density $duty $origin] \t]
      if {$origin ne "user" && (($kind eq "register" && [get_property $pin is_register_clock])
                                || ($kind eq "gate" && $direction eq "output"))} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
close $pin_file
if {[llength $missing]} {
  error "power record: [llength $missing] register clock pins or gate outputs without activity, first [lindex $missing 0]"
}
set port_file [open $out/ports.tsv w]
puts $port_file [join {port density_per_s duty origin} \t]
foreach port [get_ports *] {
  puts $port_file [join [list [get_full_name $port] {*}[get_property $port activity]] \t]
}
close $port_file

# every instance at the typical corner, as sign-off counts it
set scene [sta::cmd_scene]
set instance_file [open $out/instances.tsv w]
puts $instance_file [join {instance master kind x y internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$inst liberty_cell] eq "NULL"} {
    set kind none
  } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set kind sram
  } elseif {[get_property $inst is_clock_gate]} {
    set kind gate
  } elseif {[dict exists $clock_pin_of $name]} {
    set kind register
  } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $instance_file [join [list $name [get_property $inst ref_name] $kind $x $y {*}[sta::instance_power $inst $scene]] \t]
}
close $instance_file

# a few gated registers, each from another gate, to see which clock pin rate the power uses
set clock_density [lindex [get_property [get_ports clk] activity] 0]
proc gate_above {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst is_clock_gate]} { return [get_full_name $inst] }
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} { return "" }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}
set samples {}
set seen {}
foreach inst $registers {
  set pin [dict get $clock_pin_of [get_full_name $inst]]
  set density [lindex [get_property $pin activity] 0]
  if {$density <= 0 || $density >= 0.5 * $clock_density} continue
  set gate [gate_above $pin]
  if {$gate ne "" && $gate ni $seen} {
    lappend seen $gate
    lappend samples $inst
    if {[llength $samples] == $::env(POWER_SAMPLES)} break
  }
}

# registers with every pin but the clock held still, which leaves the clock pin's internal power
# Every duty is read before the first is set, since each change makes the next read propagate
# the activities anew.
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock] && [get_property $pin direction] in {input output}} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0.0 -duty $duty
}
proc clock_pin_power {file registers} {
  set table [open $file w]
  puts $table [join {instance clock_density_per_s clock_origin internal_w} \t]
  foreach inst $registers {
    set pin [dict get $::clock_pin_of [get_full_name $inst]]
    lassign [get_property $pin activity] density duty origin
    puts $table [join [list [get_full_name $inst] $density $origin [lindex [sta::instance_power $inst $::scene] 0]] \t]
  }
  close $table
}
clock_pin_power $out/clock_pins.tsv $registers

# The sample registers' clock pins at a full edge of clk, then back at their own rate. The
# ratio of the two powers is the rate that the power calculation took for the pin.
set probe [open $out/clock_probe.tsv w]
puts $probe [join {instance case clock_density_per_s clock_origin internal_w} \t]
proc probe_samples {case} {
  foreach inst $::samples {
    set pin [dict get $::clock_pin_of [get_full_name $inst]]
    lassign [get_property $pin activity] density duty origin
    puts $::probe [join [list [get_full_name $inst] $case $density $origin [lindex [sta::instance_power $inst $::scene] 0]] \t]
  }
}
probe_samples annotated
set annotated {}
foreach inst $samples {
  set pin [dict get $clock_pin_of [get_full_name $inst]]
  lappend annotated $pin [lrange [get_property $pin activity] 0 1]
}
foreach {pin activity} $annotated {
  sta::set_power_pin_activity $pin $clock_density 0.5
}
probe_samples full_edge
foreach {pin activity} $annotated {
  sta::set_power_pin_activity $pin {*}$activity
}
probe_samples annotated_again

# every register at a full edge of its clock, the count that a clock's own activity gives
proc port_above {net} {
  if {[info exists ::port_of($net)]} { return $::port_of($net) }
  set port [get_ports -quiet [get_full_name $net]]
  if {$port ne ""} {
    set name [get_full_name $port]
  } else {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { error "power record: clock net [get_full_name $net] has no driver" }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst is_clock_gate]} {
      set input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set input [get_pins -of_objects $inst -filter "direction == input"]
    } else {
      error "power record: clock net [get_full_name $net] is driven by [get_full_name $inst]"
    }
    set name [port_above [get_nets -of_objects $input]]
  }
  set ::port_of($net) $name
  return $name
}
set full_edge {}
foreach inst $registers {
  set pin [dict get $clock_pin_of [get_full_name $inst]]
  lassign [get_property $pin activity] density duty
  set port_density [lindex [get_property [get_ports [port_above [get_nets -of_objects $pin]]] activity] 0]
  if {$density < $port_density} {
    lappend full_edge $pin [list $density $duty] $port_density
  }
}
foreach {pin activity full} $full_edge {
  sta::set_power_pin_activity $pin $full 0.5
}
clock_pin_power $out/clock_pins_full_edge.tsv $registers
foreach {pin activity full} $full_edge {
  sta::set_power_pin_activity $pin {*}$activity
}

# the same with the func mode's clocks defined and propagated, as a timing run has them
read_sdc [input_variable POWER_SDC]
set_propagated_clock [all_clocks]
probe_samples clocks_defined
foreach inst $samples {
  sta::set_power_pin_activity [dict get $clock_pin_of [get_full_name $inst]] 0.0 0.0
}
probe_samples clocks_defined_clock_pin_still
foreach {pin activity} $annotated {
  sta::set_power_pin_activity $pin {*}$activity
}
clock_pin_power $out/clock_pins_with_clocks.tsv $registers

# and with the activity read again while the clocks stand
namespace eval ::so {}
source [input_variable POWER_ACTIVITY]
set held {}
foreach inst $samples {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock] && [get_property $pin direction] in {input output}} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0.0 -duty $duty
}
probe_samples clocks_then_activity
close $probe
puts "power record: data written to $out"
