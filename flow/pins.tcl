source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ports by name without escapes
set port [dict create]
foreach bterm [$block getBTerms] {
  dict set port [string map {\\ ""} [$bterm getName]] $bterm
}

# every pin where the pin order puts it, in the file's order
set placed {}
set file [open $::env(PIN_ORDER)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6} {
    error "pins: line $number of $::env(PIN_ORDER) has [llength $fields] fields, not 6"
  }
  lassign $fields edge order name layer x y
  if {$edge ni {north east south west} || ![string is integer -strict $order]
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "pins: line $number of $::env(PIN_ORDER) is not edge, order, port, layer, x, y: $line"
  }
  if {![dict exists $port $name]} {
    error "pins: $name in the pin order is not a port of the block"
  }
  if {$name in $placed} {
    error "pins: $name is in the pin order twice"
  }
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    error "pins: $name is on $layer, which the technology does not have"
  }
  place_pin -pin_name [[dict get $port $name] getName] -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
  lappend along($edge) [list $order [expr {$edge in {north south} ? $x : $y}] $name]
  set want($name) [list $edge $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file

# no port left out
set left [lmap name [dict keys $port] {expr {$name in $placed ? [continue] : $name}}]
if {[llength $left] > 0} {
  error "pins: not in the pin order: [lsort -dictionary $left]"
}

# orders run 1 to n along each edge, from the low coordinate up
foreach edge [array names along] {
  set index 0
  foreach entry [lsort -real -index 1 $along($edge)] {
    if {[lindex $entry 0] != [incr index]} {
      error "pins: [lindex $entry 2] is number [lindex $entry 0] on the $edge edge but lies at place $index"
    }
  }
}

# each pin landed on its own layer, edge and center
foreach name $placed {
  lassign $want($name) edge layer x y
  set bpin [lindex [[dict get $port $name] getBPins] 0]
  set box [$bpin getBBox]
  set on [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set touches [switch $edge {
    north {expr {[$box yMax] == [$die yMax]}}
    south {expr {[$box yMin] == [$die yMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
    west {expr {[$box xMin] == [$die xMin]}}
  }]
  if {$on ne $layer || !$touches || [$box xMin] + [$box xMax] != 2 * $x || [$box yMin] + [$box yMax] != 2 * $y} {
    error "pins: $name was placed on $on at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not on $layer at $x $y on the $edge edge"
  }
}

write_db $::env(LAYOUT_DIR)/pins.odb
write_def $::env(LAYOUT_DIR)/pins.def
