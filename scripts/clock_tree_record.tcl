set platform $::env(PLATFORM_DIR)
set out $::env(TREE_DIR)

proc input_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "clock tree record: input '$path' is missing or unreadable"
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
read_def [input_variable TREE_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and SRAMs at the slow corner for arrival, the typical corner for power
set sram_views $::env(LAYOUT_DIR)/lib
define_corners slow typical
foreach corner {slow typical} cells {slow_1p08V_125C typ_1p20V_25C} {
  read_liberty -corner $corner [input_file $platform/lib/sg13g2_stdcell_$cells.lib]
  foreach size {64x64 256x64} {
    read_liberty -corner $corner [input_file $sram_views/RM_IHPSG13_1P_${size}_c2_bm_bist_$cells.lib]
  }
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ns$} $units] || ![regexp -line {^\s*capacitance 1pF$} $units]} {
  error "clock tree record: units are not ns and pF: $units"
}

# sign-off's extraction and the func mode's constraints
read_spef -corner slow [input_variable TREE_SPEF_SLOW]
read_spef -corner typical [input_variable TREE_SPEF_TYPICAL]
read_sdc [input_variable TREE_SDC]
set_propagated_clock [all_clocks]

# floorplan geometry: core, SRAMs and, with the walk below, the clock ports
set geometry [open $out/geometry.tsv w]
set core [$block getCoreArea]
puts $geometry [join [list core core [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $geometry [join [list sram [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
  }
}

# walk each tree from its port
# Buffers, inverters and clock gates pass the clock on and count as a level. Registers and SRAMs
# end a branch; any other load of a clock net is written down as such.
set tree_cells {}
set register_cells {}
set register_clock_pins {}
set clock_nets {}
set nodes [open $out/tree.tsv w]
puts $nodes [join {clock level kind instance master x y driver input_net output_net} \t]
proc center_of {inst} {
  global dbu
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc walk {clock net level driver} {
  global nodes tree_cells register_cells register_clock_pins clock_nets pin_of
  lappend clock_nets [list $clock $level $driver $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set pin_of($name) $pin
    set next ""
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set kind sram
    } elseif {[get_property $inst is_clock_gate]} {
      set kind gate
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set kind buffer
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind other
    }
    if {$kind in {gate buffer}} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[llength $output] != 1} {
        error "clock tree record: $name has [llength $output] outputs"
      }
      set next [get_nets -of_objects $output]
      lappend tree_cells $inst
    } elseif {$kind eq "register"} {
      lappend register_cells $inst
      lappend register_clock_pins $pin
    }
    puts $nodes [join [list $clock [expr {$level + 1}] $kind $name [get_property $inst ref_name] {*}[center_of $inst] \
      $driver [get_full_name $net] [expr {$next eq "" ? "-" : [get_full_name $next]}]] \t]
    if {$next ne ""} {
      walk $clock $next [expr {$level + 1}] $name
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock tree record: clock [get_name $clock] has no net at [get_full_name $source]"
    }
    set box [$bterm getBBox]
    puts $geometry [join [list port [get_name $clock] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
    walk [get_name $clock] [get_nets [[$bterm getNet] getName]] 0 [get_full_name $source]
  }
}
close $nodes
close $geometry
if {![llength $tree_cells] || ![llength $register_cells]} {
  error "clock tree record: [llength $tree_cells] tree cells and [llength $register_cells] registers found"
}
puts "clock tree record: [llength $tree_cells] tree cells, [llength $register_cells] registers, [llength $clock_nets] nets"

# every clock net must carry extracted wire at both corners, else its load is a bare pin load
set net_file [open $out/nets.tsv w]
puts $net_file [join {clock level driver net pin_pf_typical wire_pf_typical wire_pf_slow} \t]
foreach entry $clock_nets {
  lassign $entry clock level driver net
  foreach corner {typical slow} {
    set wire($corner) [$net wire_capacitance [sta::find_scene $corner] max]
    if {$wire($corner) <= 0.0} {
      error "clock tree record: clock net [get_full_name $net] has no parasitics at the $corner corner"
    }
  }
  set pin [$net pin_capacitance [sta::find_scene typical] max]
  puts $net_file [join [list $clock $level $driver [get_full_name $net] [format %.6f [expr {$pin * 1e12}]] \
    [format %.6f [expr {$wire(typical) * 1e12}]] [format %.6f [expr {$wire(slow) * 1e12}]]] \t]
}
close $net_file

# clock arrival at every pin of the trees at the slow corner, midway between early and late
proc rising_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  error "clock tree record: no rising clock arrival at [get_full_name $pin] at the $corner corner: $text"
}
set arrivals [open $out/arrival_slow.tsv w]
puts $arrivals [join {instance pin clock arrival_ns} \t]
foreach name [lsort [array names pin_of]] {
  set pin $pin_of($name)
  lassign [rising_arrival $pin slow] clock time
  puts $arrivals [join [list $name [get_full_name $pin] $clock [format %.4f $time]] \t]
}
close $arrivals

# activity of the sign-off power run
# The clocks are taken out first because a pin on a clock's network takes the clock's own
# activity, while sign-off's power run has no clocks and reads every pin's from the simulation.
delete_clock [all_clocks]
# The activity file fills an array in the namespace ::so, which must exist before it is read.
namespace eval ::so {}
source [input_variable TREE_ACTIVITY]
set unannotated 0
foreach inst $tree_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      puts "not annotated: [get_full_name $pin] [get_property $pin activity]"
    }
  }
}
foreach pin $register_clock_pins {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr unannotated
    puts "not annotated: [get_full_name $pin] [get_property $pin activity]"
  }
}
if {$unannotated} {
  error "clock tree record: $unannotated clock pins have no activity from the sign-off run"
}
set ports [open $out/ports.tsv w]
puts $ports [join {clock port density_per_s duty} \t]
foreach entry $clock_nets {
  lassign $entry clock level driver net
  if {$level == 0} {
    lassign [get_property [get_ports $driver] activity] density duty origin
    if {$origin ne "user"} {
      error "clock tree record: port $driver has no activity from the sign-off run"
    }
    puts $ports [join [list $clock $driver $density $duty] \t]
  }
}
close $ports

# power at the typical corner: the design, the tree's cells and the registers
proc power_report {file args} {
  utl::redirectFileBegin $file
  report_power -scene typical -digits 6 {*}$args
  utl::redirectFileEnd
}
power_report $out/power_design.rpt
power_report $out/power_tree.json -instances $tree_cells -format json
power_report $out/power_registers.json -instances $register_cells -format json

# registers with every pin but the clock held still, which leaves the clock pin's internal power
# Every duty is read before the first is set, since each change makes the next read propagate
# the activities anew.
set still {}
foreach inst $register_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock] && [get_property $pin direction] in {input output}} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0.0 -duty $duty
}
power_report $out/power_register_clock_pins.json -instances $register_cells -format json
puts "clock tree record: data written to $out"
