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
if {[catch {open $spec_file} spec]} {
  miss "cannot read the specification $spec_file"
  set spec_text ""
} else {
  set spec_text [regsub -all {\s+} [read $spec] " "]
  close $spec
}
set statements [regexp -all -inline {The planned size is ([\d,]+) placed cells, within ([\d.]+)%\.} $spec_text]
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

# insertion delay and skew of each clock at the registers, and the SRAM clock branches, on extracted wires
source flow/timing.tcl
read_spef $::env(FIGURES_SPEF)
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_arrivals $::env(FIGURES_CLOCKS)
set report [open $::env(FIGURES_CLOCKS)]
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+registers\s+(\d+)\s+latency min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+)} $line -> corner clock count least mean most]} {
    figure insertion_${clock}_${corner}_ns $mean
    figure skew_${clock}_${corner}_ns [format %.3f [expr {$most - $least}]]
  }
  if {[regexp {^slow\s+(\S+)\s+[-\d.]+ ns, ([-\d.]+) ns before} $line -> pin early]} {
    if {$early < 0.4 || $early > 0.8} {
      miss "$pin is clocked $early ns before the registers' mean at the slow corner, outside 0.4 to 0.8 ns"
    }
  }
}
close $report

if {$failures} {
  puts "layout figures: $failures miss(es)"
  exit 1
}
puts "layout figures: all targets met"
