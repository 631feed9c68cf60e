set platform $::env(PLATFORM_DIR)
set sram_views $::env(LAYOUT_DIR)/lib
set mode $::env(SLEW_MODE)
set failures 0

proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures mode
  if {$failures} {
    puts "clock slew $mode: $failures miss(es)"
    exit 1
  }
  puts "clock slew $mode: every clock pin within the limit"
  exit 0
}

# limit, as the specification states it
set spec_file [expr {[info exists ::env(SLEW_SPEC)] ? $::env(SLEW_SPEC) : "doc/spec.rst"}]
if {[catch {open $spec_file} spec]} {
  miss "cannot read the specification $spec_file"
  finish
}
set spec_text [regsub -all {\s+} [read $spec] " "]
close $spec
set statements [regexp -all -inline {The clock slew limit is ([\d.]+) ps\.} $spec_text]
if {[llength $statements] != 2} {
  miss "$spec_file states no single clock slew limit ([expr {[llength $statements] / 2}] statements)"
  finish
}
set limit [lindex $statements 1]
puts "clock slew limit $limit ps from $spec_file"

# cells and both SRAMs at each corner
define_corners slow typical fast
foreach corner {slow typical fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} srams {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
  read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_$srams.lib
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ns$} $units]} {
  miss "time unit is not 1 ns: $units"
  finish
}

# The parasitics must come with every cut layer at the technology LEF's resistance. The router's
# database holds a tenth of it, and an extraction on that reads the clock nets' slew low.
set lef_cuts {}
if {[catch {open $platform/lef/sg13g2_tech.lef} lef]} {
  miss "cannot read the technology LEF"
  finish
}
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)\s*;} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set lef_cuts $layer $ohms
  }
}
close $lef
set cuts_file [expr {[info exists ::env(SLEW_CUTS)] ? $::env(SLEW_CUTS) : ""}]
if {![dict size $lef_cuts]} {
  miss "no cut resistance in the technology LEF"
} elseif {$cuts_file eq "" || [catch {open $cuts_file} cuts]} {
  miss "no record of the extraction's cut resistance (SLEW_CUTS '$cuts_file')"
} else {
  set extracted {}
  while {[gets $cuts line] >= 0} {
    if {[regexp {^(\S+) ([0-9.eE+-]+)$} $line -> layer ohms]} {
      dict set extracted $layer $ohms
    } elseif {[string trim $line] ne ""} {
      miss "unparsed line in $cuts_file: $line"
    }
  }
  close $cuts
  dict for {layer ohms} $lef_cuts {
    if {![dict exists $extracted $layer]} {
      miss "parasitics extracted without $layer"
    } elseif {abs([dict get $extracted $layer] - $ohms) > 1e-6 * $ohms} {
      miss "parasitics extracted with $layer at [dict get $extracted $layer] ohm, the technology LEF's is $ohms ohm"
    }
  }
}
if {$failures} {
  finish
}
puts "cut resistance as the technology LEF's: [dict keys $lef_cuts]"

# routed layout, its extraction at each corner, and the mode's constraints
read_db $::env(SLEW_DB)
foreach corner {slow typical fast} variable {SLEW_SPEF_SLOW SLEW_SPEF_TYPICAL SLEW_SPEF_FAST} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$file eq "" || ![file readable $file]} {
    miss "no parasitics for the $corner corner ($variable '$file')"
  } elseif {[catch {read_spef -corner $corner $file} message]} {
    miss "parasitics of the $corner corner do not read: $message"
  }
}
if {$failures} {
  finish
}
if {[catch {read_sdc $::env(SLEW_SDC)} message]} {
  miss "constraints of the $mode mode do not read: $message"
  finish
}
set_propagated_clock [all_clocks]

# every pin of the clock trees, by kind
set clock_pins {}
array set kind_count {buffer 0 gate 0 register 0 sram 0 other 0}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set inst [$pin instance]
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
  incr kind_count($kind)
  set pin_kind([get_full_name $pin]) $kind
  lappend clock_pins $pin
}
puts [format "%s: %d clock pins: %d of clock buffers, %d of clock gates, %d register, %d SRAM, %d other" $mode \
  [llength $clock_pins] $kind_count(buffer) $kind_count(gate) $kind_count(register) $kind_count(sram) $kind_count(other)]
if {![llength $clock_pins]} {
  miss "no clock pins found"
  finish
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![info exists pin_kind([get_full_name $pin])]} {
    miss "register clock pin [get_full_name $pin] is not on a clock tree"
  }
}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
if {$kind_count(sram) != $srams} {
  miss "$kind_count(sram) SRAM clock pins on the clock trees for $srams SRAMs"
}
if {!$kind_count(buffer)} {
  miss "no clock buffer on the clock trees"
}

# A clock net without parasitics at a corner would be timed as a bare pin load there. The
# annotation report covers one corner only, so each net's wire capacitance is read at each.
set clock_nets {}
foreach pin $clock_pins {
  if {[get_property $pin direction] eq "output"} {
    lappend clock_nets [get_nets -of_objects $pin]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_nets -of_objects $source]
  }
}
foreach corner {slow typical fast} {
  foreach net $clock_nets {
    with_output_to_variable text {report_net -scene $corner -digits 6 $net}
    if {![regexp {Wire capacitance: ([\d.]+)} $text -> wire]} {
      miss "unparsed net report of [get_full_name $net] at the $corner corner"
    } elseif {$wire == 0.0} {
      miss "clock net [get_full_name $net] has no parasitics at the $corner corner"
    }
  }
}

# slew at each pin and corner, the greater of rise and fall
set report [open $::env(SLEW_REPORT) w]
foreach corner {slow typical fast} {
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
    if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)\s*$} $text -> rise_least rise_most fall_least fall_most]} {
      miss "unparsed slew report at $name: [string trim $text]"
      continue
    }
    # judged as reported, to 0.1 ps
    set slew [format %.1f [expr {1000.0 * max($rise_most, $fall_most)}]]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      miss "$name is on a clock tree but carries no clock"
      continue
    }
    foreach clock $clocks {
      puts $report "$mode $corner $clock $slew $pin_kind($name) $name"
      if {![info exists worst($clock,$corner)] || $slew > [lindex $worst($clock,$corner) 0]} {
        set worst($clock,$corner) [list $slew $name]
      }
      if {$slew > $limit} {
        miss "$mode $corner $clock $name slew $slew ps, over the limit of $limit ps"
      }
    }
  }
}
close $report

foreach key [lsort [array names worst]] {
  lassign [split $key ,] clock corner
  lassign $worst($key) slew name
  puts [format "worst %-7s %-7s %-4s %6.1f ps at %s (%s)" $mode $corner $clock $slew $name $pin_kind($name)]
}
finish
