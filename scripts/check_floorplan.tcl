set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "check: stage $stage is neither floorplan nor placed"
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "ok   $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    error "check: $failures failures in $::env(CHECK_DEF)"
  }
  puts "check: $::env(CHECK_DEF) meets the floorplan targets"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [$die $side]
  set core_$side [$core $side]
}

# outline
set utilization_target 0.46
set aspect_target 1.3
set keepout [expr {round(250 * $dbu)}]
set keepout_spacing [expr {round(20 * $dbu)}]
set core_width [expr {$core_xMax - $core_xMin}]
set core_height [expr {$core_yMax - $core_yMin}]
set aspect [expr {double($core_width) / $core_height}]
verdict [expr {abs($aspect - $aspect_target) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" \
  [um $core_width] [um $core_height] $aspect]

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_core [expr {[um $core_width] * [um $core_height] - [um $keepout] * [um $keepout]}]
set utilization [expr {($cell_area + $sram_area) / $free_core}]
set what [format "utilization without the keep-out %.2f %% (cells %.0f um2, SRAMs %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $sram_area]
if {$stage eq "floorplan" && [info exists ::env(HELD_OUTLINE)] && $::env(HELD_OUTLINE) ne ""} {
  # an outline kept from an earlier synthesis must still hold the cells at the starting utilization
  verdict [expr {$utilization < $utilization_target + 0.005}] "$what, outline of $::env(HELD_OUTLINE), at most 46 %"
} elseif {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $utilization_target) < 0.005}] "$what, target 46 %"
} else {
  puts "note $what"
}

# keep-out: the south-east corner of the core, out to the die edge
set keepout_x1 [expr {$core_xMax - $keepout}]
set keepout_y2 [expr {$core_yMin + $keepout}]
proc in_keepout {x1 y1 x2 y2 {margin 0}} {
  global keepout_x1 keepout_y2 die_xMax die_yMin
  return [expr {$x2 > $keepout_x1 - $margin && $x1 < $die_xMax && $y1 < $keepout_y2 + $margin && $y2 > $die_yMin}]
}
proc box_in_keepout {box {margin 0}} {
  return [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [box_in_keepout [$inst getBBox] $keepout_spacing]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "no cell within 20 um of the keep-out [lrange $intruders 0 4]"

set rows {}
foreach row [$block getRows] {
  if {[box_in_keepout [$row getBBox]]} {
    lappend rows [$row getName]
  }
}
verdict [expr {[llength $rows] == 0}] "no row in the keep-out [lrange $rows 0 4]"

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_in_keepout $box]} {
        lappend shapes [$net getName]
      }
    }
  }
}
verdict [expr {[llength $shapes] == 0}] "no power shape in the keep-out [lrange $shapes 0 4]"

# signal wires: segments with their layer's width on each side (room for a doubled rule), vias by
# their outline, patches as a 1 um square, since their corners cannot be read here
# One decoder serves every wire, since deleting one crashes the session.
set decoder [odb::dbWireDecoder]
proc wire_in_keepout {wire} {
  global decoder
  $decoder begin $wire
  set layer ""
  set last ""
  set hit 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set last ""
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set half [$layer getWidth]
          lassign $last x1 y1
          lassign $point x2 y2
          set hit [in_keepout [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set box [$via getBBox]
        lassign $last x y
        set hit [in_keepout [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set layer [$via getTopLayer]
      } \
      $::odb::dbWireDecoder_RECT {
        lassign $last x y
        set reach [expr {round($::dbu)}]
        set hit [in_keepout [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
  }
  return $hit
}

set wired {}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  if {[wire_in_keepout $wire]} {
    lappend wired [$net getName]
  }
}
verdict [expr {[llength $wired] == 0}] "no signal wire or via in the keep-out, $routed nets routed [lrange $wired 0 4]"

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_in_keepout $box]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $pins] == 0}] "no pin in the keep-out [lrange $pins 0 4]"

set closed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x1 && [$box yMin] <= $die_yMin && [$box xMax] >= $die_xMax && [$box yMax] >= $keepout_y2} {
    lappend closed [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $closed} {
    lappend open_layers $layer
  }
}
verdict [expr {[llength $open_layers] == 0}] "keep-out closed to routing on Metal1 to TopMetal1 $open_layers"

# the rest holds once macros, pins and scan are in
if {$stage eq "floorplan"} {
  finish
  exit
}

# pin sides by prefix
proc side_of {box} {
  global die_xMin die_yMin die_xMax die_yMax
  if {[$box yMax] == $die_yMax} {return north}
  if {[$box yMin] == $die_yMin} {return south}
  if {[$box xMax] == $die_xMax} {return east}
  if {[$box xMin] == $die_xMin} {return west}
  return inside
}
set wrong_sides {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  switch -regexp $name {
    {^(hist_|clk$|rst_n$)} {set side north}
    {^ret_} {set side east}
    {^(ahb_|hclk$|hresetn$)} {set side west}
    {^(scan_|test_mode$)} {set side south}
    default {set side none}
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set found [side_of $box]
    if {$found ne $side || ($side eq "east" && [$box yMin] < ($die_yMin + $die_yMax) / 2)} {
      lappend wrong_sides "$name:$found"
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] "every port has a pin [lrange $unplaced 0 4]"
verdict [expr {[llength $wrong_sides] == 0}] \
  "pins by prefix: hist_ clk rst_n north, ret_ east north half, ahb_ hclk hresetn west, scan_ test_mode south [lrange $wrong_sides 0 4]"

# SRAMs: ten, R0 or MX, flush with the west or east core edge, on the grid, apart
# A level with a routing channel east of the east column (EAST_CHANNEL, in um) has that column's
# east edge the channel's width inside the core.
set grid [$tech getManufacturingGrid]
set east_channel [expr {[info exists ::env(EAST_CHANNEL)] && $::env(EAST_CHANNEL) ne "" ? round($::env(EAST_CHANNEL) * $dbu) : 0}]
set east_edge [expr {$core_xMax - $east_channel}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set lanes {}
foreach inst $macros {
  if {[regexp {lane\D{0,6}(\d+)\D} [$inst getName] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
verdict [expr {[llength $lanes] in {3 4} && [llength $macros] == 2 * [llength $lanes] + 2}] \
  "[llength $macros] SRAMs for [llength $lanes] lanes and the store"
set east_lane [lindex [lsort -integer $lanes] end]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr {[$box xMin] == $core_xMin}]
  set east [expr {[$box xMax] == $east_edge}]
  set column [expr {$west ? "west" : ($east ? "east" : "none")}]
  if {[regexp {store} $name]} {
    set planned east
  } elseif {[regexp {lane\D{0,6}(\d+)\D} $name -> lane]} {
    set planned [expr {$lane == $east_lane ? "east" : "west"}]
  } else {
    set planned unknown
  }
  set ok [expr {$orient in {R0 MX} && $column eq $planned && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && [$box xMin] >= $core_xMin && [$box yMin] >= $core_yMin && [$box xMax] <= $core_xMax && [$box yMax] <= $core_yMax}]
  verdict $ok "$name $orient [$inst getPlacementStatus] in the $column column, planned $planned"
}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$inst ne $other && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$inst getName]
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] "SRAMs apart [lrange $overlaps 0 3]"

# in each column, north to south, R0 and MX take turns, so every band's pins face its logic
foreach column [list $core_xMin $east_edge] {
  set keyed {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == $column || [$box xMax] == $column} {
      lappend keyed [list [$box yMax] [$inst getOrient]]
    }
  }
  set orients [lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 1}]
  set expected [lrange [string repeat "R0 MX " [llength $orients]] 0 [expr {[llength $orients] - 1}]]
  verdict [expr {$orients eq $expected}] "column at x [um $column] north to south: $orients"
}

# layers: signals on Metal1 to Metal5, supply on Metal1, Metal5 and TopMetal1, nothing on TopMetal2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend pin_layers "[$bterm getName]:$layer"
      }
    }
  }
}
verdict [expr {[llength $pin_layers] == 0}] "signal pins on Metal1 to Metal5 [lrange $pin_layers 0 4]"

set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] ni $signal_layers} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high_wires] == 0}] "signal wires on Metal1 to Metal5 [lrange $high_wires 0 4]"

set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal1 Metal5 TopMetal1} && $layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
verdict [expr {[llength $supply_layers] == 0}] "supply wires on Metal1, Metal5 and TopMetal1 only $supply_layers"

set routing_settings {}
foreach file [glob flow/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {line range} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} $text] {
    lappend routing_settings $range
  }
}
set settings_ok [expr {[llength $routing_settings] > 0}]
foreach range $routing_settings {
  set top [lindex [split $range -] end]
  if {$top ni $signal_layers} {
    set settings_ok 0
  }
}
verdict $settings_ok "flow routes signals within Metal1 to Metal5: $routing_settings"

# scan: eight chains, each on one clock, ending on no synchronizer first stage
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# input port that drives a net through buffers, inverters and clock gates
proc driving_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [string map {\\ ""} [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_buffer $inst] || [regexp {^sg13g2_inv_\d+$} $master]} {
    return [driving_port [[$inst findITerm A] getNet]]
  }
  if {[regexp {^sg13g2_s?lgcp_1$} $master]} {
    return [driving_port [[$inst findITerm CLK] getNet]]
  }
  return ""
}

# inputs and output ports that a net reaches through buffers and inverter pairs
# Timing repair on the routed layout rebuffers some scan links with a pair of inverters.
proc loads_of {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [loads_of [[$inst findITerm X] getNet] $inverted]]
    } elseif {[regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_of [[$inst findITerm Y] getNet] [expr {!$inverted}]]]
    } elseif {!$inverted} {
      lappend loads $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# clocks of the registers in the logic cone of a net, and "constant" for a tie cell
proc cone_clocks {net} {
  global clock_of cone_seen
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists cone_seen($net)]} {
    return $cone_seen($net)
  }
  set cone_seen($net) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set clocks [list [driving_port [[$inst findITerm CLK] getNet]]]
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    set clocks constant
  } elseif {[[$inst getMaster] isBlock]} {
    set clocks {}
  } else {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set clocks [lsort -unique [concat $clocks [cone_clocks [$iterm getNet]]]]
      }
    }
  }
  set cone_seen($net) $clocks
  return $clocks
}

proc scan_port {name index} {
  global block
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return NULL
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    set clock_of($inst) [driving_port [[$inst findITerm CLK] getNet]]
  } else {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] "every register a scan flop, [llength $scan_flops] in all [lrange $plain_flops 0 4]"

set enables {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [driving_port [$sce getNet]] ne "scan_en"} {
    lappend enables [$inst getName]
  }
}
verdict [expr {[llength $enables] == 0}] "every SCE pin on scan_en [lrange $enables 0 4]"

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [scan_port scan_in $chain]
  set scan_out [scan_port scan_out $chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    verdict 0 "chain $chain has its ports"
    continue
  }
  set net [$scan_in getNet]
  set members {}
  set problem ""
  while {$problem eq ""} {
    set next {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load] ? [regexp {^scan_out} [$load getName]] : [[$load getMTerm] getName] eq "SCD"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after [llength $members] flops: [lmap load $next {expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}}]"
      break
    }
    if {[string match *dbBTerm* $next]} {
      if {$next ne $scan_out} {
        set problem "ends on [$next getName]"
      }
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[info exists in_chain($inst)]} {
      set problem "loops at [$inst getName]"
      break
    }
    set in_chain($inst) $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique [lmap inst $members {set clock_of($inst)}]]
  set ending ""
  if {[llength $members] > 0} {
    set last [lindex $members end]
    set sources [cone_clocks [[$last findITerm D] getNet]]
    set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $sources constant] $clock_of($last)]
    if {$sources eq "constant" || [llength $foreign] > 0} {
      set ending "ends on the first stage [$last getName]"
    }
  }
  incr chained [llength $members]
  verdict [expr {$problem eq "" && [llength $clocks] == 1 && [lindex $clocks 0] ne "" && $ending eq ""}] \
    "chain $chain: [llength $members] flops on $clocks $problem $ending"
}
verdict [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops in the eight chains"

finish
