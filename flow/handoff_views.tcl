source flow/liberty.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_DIR)
set design [$block getName]

# netlists without fill cells, with and without supply connections
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/$design.v
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/$design.pg.v

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# keep-out, closed on every layer of the block by obstructions of one box
set boxes [lsort -unique [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $boxes] != 1} {
  error "handoff views: the obstructions are not one keep-out box: $boxes"
}
lassign [lindex $boxes 0] keep_x1 keep_y1 keep_x2 keep_y2
set die [$block getDieArea]
if {$keep_x2 != [$die xMax] || $keep_y1 != [$die yMin]} {
  error "handoff views: the keep-out is not in the die's south-east corner"
}

set outline [open $::env(HANDOFF_OUTLINE) w]
puts $outline "die [microns [$die xMax]] [microns [$die yMax]]"
puts $outline "keepout [microns $keep_x1] [microns $keep_y1] [microns $keep_x2] [microns $keep_y2]"
close $outline

# abstract with every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/$design.full.lef

# The keep-out holds the chip's own cells, so each layer's obstruction is cut into two boxes
# that leave it open.
set west [format {RECT  0 0 %s %s ;} [microns $keep_x1] [microns [$die yMax]]]
set north [format {RECT  %s %s %s %s ;} [microns $keep_x1] [microns $keep_y2] [microns [$die xMax]] [microns [$die yMax]]]
set full [lmap value [list 0 0 [$die xMax] [$die yMax]] {microns $value}]
set text [exec cat $::env(HANDOFF_WORK)/$design.full.lef]
set cuts 0
set lines {}
set in_obstruction 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set numbers [regexp -all -inline {[-0-9.]+} $line]
    if {[lmap value $numbers {format %.3f $value}] ne $full} {
      error "handoff views: an obstruction of the abstract does not cover the die: $line"
    }
    lappend lines "$indent$west" "$indent$north"
    incr cuts
    continue
  }
  lappend lines $line
}
if {$cuts == 0} {
  error "handoff views: the abstract has no obstruction"
}
set file [open $out/$design.lef w]
puts $file [join $lines \n]
close $file
puts "handoff views: $cuts obstructions opened over the keep-out"
