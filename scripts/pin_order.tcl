source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/macros.odb
source $::env(LAYOUT_DIR)/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
set halo 10.0

# ports whose name, read without escapes, matches the pattern
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [string map {\\ ""} [$bterm getName]]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# spreads the pins evenly over a stretch of an edge, in the order given
proc place_edge {edge layer names from to} {
  global die_x2 die_y2 placed
  set pitch [expr {($to - $from) / [llength $names]}]
  set track [expr {$edge in {north south} ? 0.48 : 0.42}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set along [expr {round($position / $track) * $track}]
    switch $edge {
      north {set location [list $along $die_y2]}
      south {set location [list $along 0]}
      east {set location [list $die_x2 $along]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
    set position [expr {$position + $pitch}]
  }
}
set placed {}

# histogram and core clock on the north edge over the center channel
lassign $region(channel) channel_x1 channel_y1 channel_x2 channel_y2
set data [ports {^hist_data\[}]
set north [concat [lrange $data 0 31] [ports {^hist_(valid|sof|ready)$}] clk rst_n [lrange $data 32 end]]
place_edge north Metal2 $north [expr {$channel_x1 + $halo}] [expr {$channel_x2 - $halo}]

# returns on the east edge within the relink band
lassign $region(relink) relink_x1 relink_y1 relink_x2 relink_y2
set data [ports {^ret_data\[}]
set east [concat [lrange $data 0 31] [ports {^ret_(valid|ready|last)$}] [lrange $data 32 end]]
place_edge east Metal3 $east [expr {$relink_y1 + $halo}] [expr {$relink_y2 - $halo}]

# AHB-Lite on the west edge at lane 1's band
lassign $region(lane1) lane_x1 lane_y1 lane_x2 lane_y2
set west [concat [ports {^ahb_hrdata\[}] [ports {^ahb_hread(yout|y)$|^ahb_hresp$}] hclk hresetn \
  [ports {^ahb_h(sel|trans|write|size)}] [ports {^ahb_haddr\[}] [ports {^ahb_hwdata\[}]]
place_edge west Metal3 $west [expr {$lane_y1 + $halo}] [expr {$lane_y2 - $halo}]

# test pins on the south edge below the center channel
set south [concat [ports {^scan_in\[}] scan_en test_mode [ports {^scan_out\[}]]
place_edge south Metal2 $south [expr {$channel_x1 + $halo}] [expr {$channel_x2 - $halo}]

# every port has its place
set left [lmap name [ports .] {expr {$name in $placed ? [continue] : $name}}]
if {[llength $left] > 0} {
  error "pin order: no edge for $left"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pin order: a port is named on two edges"
}

# pin centers as placed, in placing order
set out [open $::env(PIN_ORDER) w]
puts $out "# edge, order along the edge, port, layer, pin center x and y in um; written by scripts/pin_order.tcl from the floorplan regions"
foreach edge {north east west south} {
  set index 0
  foreach name [set $edge] {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    puts $out [format "%-6s %3d  %-16s %-7s %9.3f %9.3f" $edge [incr index] [string map {\\ ""} $name] \
      [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $out
