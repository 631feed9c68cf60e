set platform $::env(PLATFORM_DIR)
source flow/corners.tcl
read_db $::env(FIGURES_DB)
source $::env(LAYOUT_DIR)/outline.tcl
set failures 0

proc figure {name value} {
  puts [format "figure %-28s %s" $name $value]
}

proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# cells and utilization, with the keep-out left out of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set usable [expr {$core_area - $keepout * $keepout}]
figure placed_cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $usable}]]

# planned size and its tolerance, as the specification states them
set spec_file [expr {[info exists ::env(FIGURES_SPEC)] ? $::env(FIGURES_SPEC) : "doc/spec.rst"}]
set spec_lines ""
if {[catch {open $spec_file} spec]} {
  miss "cannot read the specification $spec_file"
  set spec_text ""
} else {
  set spec_lines [read $spec]
  set spec_text [regsub -all {\s+} $spec_lines " "]
  close $spec
}
# another level names its own statement and table (FIGURES_PLANNED, FIGURES_TARGETS)
proc literal {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}
set planned [expr {[info exists ::env(FIGURES_PLANNED)] ? $::env(FIGURES_PLANNED) : "The planned size is"}]
set targets [expr {[info exists ::env(FIGURES_TARGETS)] ? $::env(FIGURES_TARGETS) : "Clock tree targets"}]
set statements [regexp -all -inline "[literal $planned] (\[\\d,\]+) placed cells, within (\[\\d.\]+)%\\." $spec_text]
if {[llength $statements] != 3} {
  miss "$spec_file states no single planned size ([expr {[llength $statements] / 3}] statements)"
} else {
  set planned_cells [string map {, ""} [lindex $statements 1]]
  set tolerance [lindex $statements 2]
  set deviation [expr {100.0 * ($cells - $planned_cells) / $planned_cells}]
  figure planned_cells $planned_cells
  figure placed_cells_deviation_pct [format %+.2f $deviation]
  if {abs($deviation) > $tolerance} {
    miss [format "placed cells %d are %+.1f%% off the planned %d, outside %s%%" $cells $deviation $planned_cells $tolerance]
  }
}

# clock tree targets of each clock, as the specification's table states them
array set skew_target {}
array set window_low {}
array set window_high {}
set rows {}
set inside 0
foreach line [split $spec_lines \n] {
  if {[regexp "^\\.\\. list-table:: [literal $targets]" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[regexp {^     - (.*)$} $line -> cell] && [llength $rows]} {
    lset rows end [concat [lindex $rows end] [list $cell]]
  }
}
if {!$inside} {
  miss "$spec_file has no table of clock tree targets"
}
foreach row [lrange $rows 1 end] {
  lassign $row name skew branches
  if {[llength $row] != 3 || ![regexp {^``(\w+)``$} $name -> clock] || ![regexp {^at most ([\d.]+) ns$} $skew -> limit]} {
    miss "clock tree targets: unparsed row $row"
    continue
  }
  set skew_target($clock) $limit
  if {[regexp {^([\d.]+) to ([\d.]+) ns before the registers' mean$} $branches -> low high]} {
    set window_low($clock) $low
    set window_high($clock) $high
  } elseif {$branches ne "none"} {
    miss "clock tree targets: unparsed SRAM branches of $clock: $branches"
  }
}

# insertion delay and skew of each clock at the registers, and the SRAM clock branches, on extracted wires
source flow/timing.tcl
read_spef $::env(FIGURES_SPEF)
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_arrivals $::env(FIGURES_CLOCKS)
set report [open $::env(FIGURES_CLOCKS)]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+registers\s+(\d+)\s+latency min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+) ns$} $line -> corner clock count least mean most]} {
    set register_mean($corner,$clock) $mean
    set register_skew($corner,$clock) [expr {$most - $least}]
    figure insertion_${clock}_${corner}_ns $mean
    figure skew_${clock}_${corner}_ns [format %.3f $register_skew($corner,$clock)]
  } elseif {$line ne "" && ![regexp {^(slow|fast)\s+\S+/A_CLK\s+[-\d.]+ ns, [-\d.]+ ns before the registers' mean$} $line]} {
    miss "clock report: unparsed line $line"
  }
}
close $report

# the targets hold at the slow corner; register skew leaves the SRAM clock pins out
foreach clock [lsort [array names skew_target]] {
  if {![info exists register_skew(slow,$clock)]} {
    miss "$clock has a target but no registers in the clock report"
    continue
  }
  if {$register_skew(slow,$clock) > $skew_target($clock)} {
    miss [format "%s register skew %.3f ns at the slow corner, over the target of %s ns" $clock $register_skew(slow,$clock) $skew_target($clock)]
  }
}
foreach name [array names register_skew slow,*] {
  set clock [lindex [split $name ,] 1]
  if {![info exists skew_target($clock)]} {
    miss "$clock has no clock tree target in $spec_file"
  }
}

# each SRAM clock pin against the mean of its own clock's registers
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
array set early_least {}
array set early_most {}
set pins 0
foreach pin [get_pins -hierarchical */A_CLK] {
  incr pins
  lassign [clock_arrival $pin slow] clock time
  set name [get_full_name $pin]
  if {$clock eq "" || ![info exists register_mean(slow,$clock)]} {
    miss "$name has no clock arrival at the slow corner"
    continue
  }
  set early [expr {$register_mean(slow,$clock) - $time}]
  if {![info exists early_least($clock)]} {
    set early_least($clock) $early
    set early_most($clock) $early
  }
  set early_least($clock) [expr {min($early_least($clock), $early)}]
  set early_most($clock) [expr {max($early_most($clock), $early)}]
  if {![info exists window_low($clock)]} {
    miss "$name is on $clock, whose targets allow no SRAM branch"
  } elseif {$early < $window_low($clock) || $early > $window_high($clock)} {
    miss [format "%s is clocked %.3f ns before the %s registers' mean at the slow corner, outside %s to %s ns" \
      $name $early $clock $window_low($clock) $window_high($clock)]
  }
}
if {$pins != $srams} {
  miss "$pins SRAM clock pins found for $srams SRAMs"
}
foreach clock [lsort [array names early_least]] {
  figure sram_early_${clock}_slow_min_ns [format %.3f $early_least($clock)]
  figure sram_early_${clock}_slow_max_ns [format %.3f $early_most($clock)]
}
foreach clock [lsort [array names window_low]] {
  if {![info exists early_least($clock)]} {
    miss "$clock has a window for SRAM branches but clocks no SRAM"
  }
}

if {$failures} {
  puts "layout figures: $failures miss(es)"
  exit 1
}
puts "layout figures: all targets met"
