source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/$::env(ROUTED_NAME).odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(LAYOUT_DIR)
set limit $::env(CLOCK_FIX_SLEW)
set rounds $::env(CLOCK_FIX_ROUNDS)

# cut resistance of the technology LEF, for the measurements of this stage only
# The database keeps the flow's own values, which the later stages and checks expect.
set flow_cuts {}
set lef_cuts {}
set lef [open $platform/lef/sg13g2_tech.lef]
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
    dict set flow_cuts $layer [[$tech findLayer $layer] getResistance]
  }
}
close $lef

# slew at every clock pin at the slow corner, on an extraction with the kit's cut resistance and
# the slow corner's 12% more capacitance, as {pin slew} over the limit
proc clock_slews {tag} {
  global tech lef_cuts flow_cuts out platform limit
  dict for {layer ohms} $lef_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  set file $out/clock_fix_[string map {" " _} $tag]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file.spef
  dict for {layer ohms} $flow_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  exec python3 scripts/scale_spef.py 1.12 $file.spef ${file}_slow.spef
  read_spef -corner slow ${file}_slow.spef
  read_spef -corner fast $file.spef
  set over {}
  set worst 0.0
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [expr {1000.0 * max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [get_full_name $pin] $slew
    }
  }
  set worst_pin ""
  foreach {name slew} $over {
    if {$worst_pin eq "" || $slew > $worst_slew} {
      set worst_pin $name
      set worst_slew $slew
    }
  }
  puts [format "clock fix %s: %d clock pins, worst slew %.1f ps at the slow corner %s, %d over %s ps" \
    $tag $pins $worst $worst_pin [expr {[llength $over] / 2}] $limit]
  foreach clock [all_clocks] {
    set early ""
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      lassign [clock_arrival $pin slow] name time
      if {$name ne [get_name $clock]} {
        continue
      }
      if {$early eq ""} {
        set early $time
        set late $time
      }
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    }
    puts [format "clock fix %s: %s registers from %.3f to %.3f ns, skew %.3f ns" $tag [get_name $clock] $early $late [expr {$late - $early}]]
  }
  return $over
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# two groups of sinks by the length of the way between them, seeded with the two farthest apart
proc split_sinks {sinks} {
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set distance [way_length {*}[location $a] {*}[location $b]]
      if {$distance > $far} {
        set far $distance
        set seeds [list $a $b]
      }
    }
  }
  set centres [lmap seed $seeds {location $seed}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups {{} {}}
    foreach sink $sinks {
      set distances [lmap centre $centres {way_length {*}[location $sink] {*}$centre}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return [list [lrange $sinks 0 0] [lrange $sinks 1 end]]
    }
    set centres [lmap group $groups {centre_of $group}]
  }
  return $groups
}

proc centre_of {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# the moved, resized and new cells of this stage
set changed {}
set touched {}
set serial 0

proc touch_net {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc touch_inst {inst} {
  global changed
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch_net [$iterm getNet]
  }
}

# A clock gate drives a single tree buffer; the buffer moves next to the gate, so that the
# gate's weak output sees the buffer's pin and no wire.
proc fix_gate_output {gate net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    puts "clock fix: [$gate getName] drives [llength $loads] pins, left as it is"
    return
  }
  set buffer [[lindex $loads 0] getInst]
  set box [$gate getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  touch_inst $buffer
  puts "clock fix: [$buffer getName] moved beside [$gate getName]"

  # where CLOCK_FIX_GATE_BUFFER names one, a larger buffer behind a gate is made that size, since
  # the gate's output cannot drive the larger input within the limit
  set largest [expr {[info exists ::env(CLOCK_FIX_GATE_BUFFER)] ? $::env(CLOCK_FIX_GATE_BUFFER) : ""}]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set master [[$buffer getMaster] getName]
  if {$largest ne "" && [lsearch $sizes $master] > [lsearch $sizes $largest]} {
    replace_cell [get_cells [$buffer getName]] $largest
    puts "clock fix: [$buffer getName] $master -> $largest behind [$gate getName]"
  }
}

# A weak tree buffer is made stronger; one behind a clock gate stops at buf_8, whose pin the
# gate can still drive.
proc fix_weak_driver {driver} {
  set master [[$driver getMaster] getName]
  set input [[$driver findITerm A] getNet]
  set above [$input getFirstOutput]
  set behind_gate [expr {$above ne "NULL" && [is_gate [$above getInst]]}]
  set stronger [dict get {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]
  if {$behind_gate && $stronger eq "sg13g2_buf_16"} {
    return 0
  }
  replace_cell [get_cells [$driver getName]] $stronger
  $driver setPlacementStatus PLACED
  touch_inst $driver
  puts "clock fix: [$driver getName] $master -> $stronger"
  return 1
}

# Macro blocks: the SRAMs, with those stacked less than 40 um apart taken as one, since a clock
# wire cannot pass between them.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set merged 1
while {$merged} {
  set merged 0
  set blocks [lsort -integer -index 1 $blocks]
  for {set i 0} {$i < [llength $blocks] - 1 && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
      lassign [lindex $blocks $i] ax0 ay0 ax1 ay1
      lassign [lindex $blocks $j] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $by0 - $ay1 < 40 * $dbu} {
        set blocks [lreplace $blocks $j $j]
        lset blocks $i [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set merged 1
        break
      }
    }
  }
}

# The way a wire takes from one point to another: straight, or where a macro block lies across
# it, round the block's nearer end, as a list of corner points.
proc way {ax ay bx by} {
  global blocks dbu
  set margin [expr {8 * $dbu}]
  set west ""
  set east ""
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
      set west [expr {$west eq "" ? $x0 - $margin : min($west, $x0 - $margin)}]
      set east [expr {$east eq "" ? $x1 + $margin : max($east, $x1 + $margin)}]
    }
  }
  if {$west eq ""} {
    return [list [list $ax $ay] [list $bx $ay] [list $bx $by]]
  }
  set end [expr {abs($ax - $west) + abs($bx - $west) <= abs($ax - $east) + abs($bx - $east) ? $west : $east}]
  return [list [list $ax $ay] [list $end $ay] [list $end $by] [list $bx $by]]
}

proc way_length {ax ay bx by} {
  set points [way $ax $ay $bx $by]
  set total 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr total [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $total
}

# the point at a share of the way
proc along {ax ay bx by share} {
  set points [way $ax $ay $bx $by]
  set left [expr {[way_length $ax $ay $bx $by] * $share}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$length >= $left && $length > 0} {
      set t [expr {double($left) / $length}]
      return [list [expr {int([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $t)}] \
        [expr {int([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $t)}]]
    }
    set left [expr {$left - $length}]
  }
  return [list $bx $by]
}

# a new buffer of a given master on a new net, at a place
proc new_buffer {master name x y} {
  global block
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  touch_inst $copy
  return $copy
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# A long net is split in two, and the group of sinks farther from the driver gets a buffer of
# its own halfway along the wire's way to them, round any macro in between. Where the driver's
# input net belongs to the tree and has room below the fanout limit of 8, the new buffer is a
# copy of the driver on that net, so no sink gains a stage. Behind a clock gate, whose output
# must keep its single load, it is a repeater on the long net. The root of a tree, fed by its
# port, gains a level instead, which every sink of the tree shares: its driver drives two copies
# of itself, one for each group.
proc fix_long_net {driver net} {
  global block serial
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $driver ? [continue] : $iterm}}]
  if {[llength $sinks] == 1} {
    # one far sink gets a repeater halfway along the way to it
    lassign [location [$driver findITerm X]] dx dy
    lassign [centre_of $sinks] sx sy
    incr serial
    set branch [odb::dbNet_create $block clock_fix_net_$serial]
    $branch setSigType CLOCK
    lassign [along $dx $dy $sx $sy 0.5] x y
    set copy [new_buffer [[ord::get_db] findMaster sg13g2_buf_16] clock_fix_buffer_$serial $x $y]
    [$copy findITerm A] connect $net
    move_sinks $sinks $branch
    [$copy findITerm X] connect $branch
    touch_net $net
    puts [format "clock fix: %s has one sink, %s, which gets %s as a repeater at (%.1f, %.1f)" [$net getName] \
      [[[lindex $sinks 0] getInst] getName] [$copy getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return
  }
  if {[llength $sinks] < 2} {
    puts "clock fix: [$net getName] has [llength $sinks] sink, left as it is"
    return
  }
  set groups [split_sinks $sinks]
  lassign [location [$driver findITerm X]] dx dy
  lassign [centre_of [lindex $groups 0]] ax ay
  lassign [centre_of [lindex $groups 1]] bx by
  if {[way_length $dx $dy $ax $ay] > [way_length $dx $dy $bx $by]} {
    set groups [lreverse $groups]
  }
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  incr serial

  if {[$input getFirstOutput] eq "NULL"} {
    set trunk [odb::dbNet_create $block clock_fix_trunk_$serial]
    $trunk setSigType CLOCK
    set output [$driver findITerm X]
    $output disconnect
    $output connect $trunk
    set report {}
    foreach group $groups side {a b} {
      lassign [centre_of $group] cx cy
      lassign [along $dx $dy $cx $cy 0.5] x y
      set copy [new_buffer $master clock_fix_buffer_${serial}$side $x $y]
      [$copy findITerm A] connect $trunk
      if {$side eq "a"} {
        set branch $net
      } else {
        set branch [odb::dbNet_create $block clock_fix_net_${serial}$side]
        $branch setSigType CLOCK
        move_sinks $group $branch
      }
      [$copy findITerm X] connect $branch
      lappend report [format "%d sinks on %s at (%.1f, %.1f)" [llength $group] [$copy getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    touch_net $net
    puts "clock fix: [$net getName] split under a new level below [$driver getName]: [join $report {, }]"
    return
  }

  # a copy fed from the same net, where that net is of the tree and has room
  set far [lindex $groups 1]
  lassign [centre_of $far] cx cy
  set above [[$input getFirstOutput] getInst]
  set loads [llength [lmap iterm [$input getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]
  set branch [odb::dbNet_create $block clock_fix_net_$serial]
  $branch setSigType CLOCK
  if {![is_gate $above] && $loads < 8} {
    lassign [along $dx $dy $cx $cy 0.5] x y
    set copy [new_buffer $master clock_fix_buffer_$serial $x $y]
    [$copy findITerm A] connect $input
    set kind "a copy of [$driver getName] fed from [$input getName]"
  } else {
    lassign [along $dx $dy $cx $cy 0.5] x y
    set copy [new_buffer [[ord::get_db] findMaster sg13g2_buf_16] clock_fix_buffer_$serial $x $y]
    [$copy findITerm A] connect $net
    set kind "a repeater"
  }
  move_sinks $far $branch
  [$copy findITerm X] connect $branch
  touch_net $net
  puts [format "clock fix: %s split: %d sinks stay on %s, %d on %s, %s, at (%.1f, %.1f)" [$net getName] \
    [llength [lindex $groups 0]] [$driver getName] [llength $far] [$copy getName] $kind [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The changed cells are legalized with the rest locked, so that only they move, and their nets
# are routed again; every other wire stays.
proc place_and_route {what} {
  global block changed touched out
  remove_fillers
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  foreach inst $changed {
    touch_inst $inst
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock fix: $what, [llength $changed] cells changed, [llength $touched] nets to route again"
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $out/drt_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $out/drt_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  }
}

# a round of slew fixes, routed; the nets behind the pins over the limit, each fixed once by its cause
proc slew_round {over what} {
  global block changed touched limit
  global_route -start_incremental
  set nets {}
  foreach {name slew} $over {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set changed {}
  set touched {}
  foreach net $nets {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      puts "clock fix: [$net getName] is driven by a port, left as it is"
      continue
    }
    set driver [$output getInst]
    set pin [get_pins [$driver getName]/[[$output getMTerm] getName]]
    set slew [expr {1000.0 * max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
    if {[is_gate $driver]} {
      fix_gate_output $driver $net
    } elseif {[[$driver getMaster] getName] ne "sg13g2_buf_16" && $slew > 0.7 * $limit && [fix_weak_driver $driver]} {
    } else {
      fix_long_net $driver $net
    }
  }
  place_and_route $what
}

# skew of clk
# The fixes speed up some branches and slow others. Each branch whose registers all come before
# the window that ends at the latest register is held back by a buffer ahead of its highest cell
# that has no later register below it; the registers are timed again after each pass.
proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance {what} {
  global block changed touched window serial
  set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
  global_route -start_incremental
  set changed {}
  set touched {}
  for {set pass 1} {$pass <= 12} {incr pass} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      lassign [clock_arrival $pin slow] name time
      if {$name eq "clk"} {
        lappend arrivals [list [get_full_name [$pin instance]] $time]
      }
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set early [lindex $arrivals 0 1]
    set late [lindex $arrivals end 1]
    puts [format "clock fix %s pass %d: clk registers from %.3f to %.3f ns, skew %.3f ns" $what $pass $early $late [expr {$late - $early}]]
    if {$late - $early <= $window} {
      break
    }
    set before [expr {$late - $window}]

    # the latest register below each tree cell
    array unset most
    foreach entry $arrivals {
      lassign $entry name time
      set inst [$block findInst $name]
      set iterm [$inst findITerm CLK]
      while {1} {
        if {![info exists most($inst)] || $time > $most($inst)} {
          set most($inst) $time
        }
        set output [[$iterm getNet] getFirstOutput]
        if {$output eq "NULL"} {
          break
        }
        set inst [$output getInst]
        set iterm [tree_input $inst]
        if {$iterm eq "NULL"} {
          break
        }
      }
    }

    # above each early register, the highest cell with no later register below it
    set held {}
    foreach entry $arrivals {
      lassign $entry name time
      if {$time >= $before} {
        break
      }
      set chosen [$block findInst $name]
      set input [$chosen findITerm CLK]
      set iterm $input
      while {1} {
        set output [[$iterm getNet] getFirstOutput]
        if {$output eq "NULL"} {
          break
        }
        set above [$output getInst]
        set iterm [tree_input $above]
        if {$most($above) >= $before || $iterm eq "NULL"} {
          break
        }
        set chosen $above
        set input $iterm
      }
      if {![dict exists $held $chosen]} {
        dict set held $chosen $input
      }
    }

    # a buffer right ahead of each
    dict for {chosen input} $held {
      incr serial
      set net [$input getNet]
      lassign [location $input] x y
      set delay [new_buffer $buf4 clock_fix_delay_$serial $x $y]
      set branch [odb::dbNet_create $block clock_fix_held_$serial]
      $branch setSigType CLOCK
      [$delay findITerm A] connect $net
      $input disconnect
      $input connect $branch
      [$delay findITerm X] connect $branch
      touch_net $net
    }
    puts "clock fix $what pass $pass: [dict size $held] branches held back by a buffer each"
  }

  # Where CLOCK_FIX_SRAM_EARLY sets a bound, an SRAM clocked earlier than that before the clk
  # registers' mean, as held-back branches move the mean later, gets a buffer ahead of its clock pin.
  set bound [expr {[info exists ::env(CLOCK_FIX_SRAM_EARLY)] ? $::env(CLOCK_FIX_SRAM_EARLY) : ""}]
  for {set pass 1} {$bound ne "" && $pass <= 4} {incr pass} {
    set total 0.0
    set count 0
    set srams {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
      lassign [clock_arrival $pin slow] name time
      if {$name ne "clk"} {
        continue
      }
      if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend srams [list $pin $time]
      } else {
        set total [expr {$total + $time}]
        incr count
      }
    }
    set mean [expr {$total / $count}]
    set moved 0
    foreach entry $srams {
      lassign $entry pin time
      if {$mean - $time <= $bound} {
        continue
      }
      incr serial
      set input [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
      set net [$input getNet]
      lassign [location $input] x y
      set delay [new_buffer $buf4 clock_fix_delay_$serial $x $y]
      set branch [odb::dbNet_create $block clock_fix_held_$serial]
      $branch setSigType CLOCK
      [$delay findITerm A] connect $net
      $input disconnect
      $input connect $branch
      [$delay findITerm X] connect $branch
      touch_net $net
      puts [format "clock fix %s SRAM pass %d: %s clocked %.3f ns before the registers' mean, held back by %s" \
        $what $pass [get_full_name $pin] [expr {$mean - $time}] [$delay getName]]
      incr moved
    }
    if {!$moved} {
      break
    }
  }
  if {[llength $changed]} {
    place_and_route $what
  } else {
    global_route -end_incremental
  }
}

# slew rounds and skew passes in turn, until both hold
set window $::env(CLOCK_FIX_SKEW)
for {set turn 1} {$turn <= 3} {incr turn} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [clock_slews "turn $turn round $round"]
    if {![llength $over]} {
      break
    }
    slew_round $over "turn $turn round $round"
  }
  balance "turn $turn skew"
  set over [clock_slews "turn $turn end"]
  if {![llength $over]} {
    break
  }
}

set antennas [check_antennas -report_file $out/drt_antennas.rpt]
drt::check_drc -output_file $out/drt_check.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/drt_check.rpt]]

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $out/drt_clock.rpt
report_summary "clock fix" ", $violations router violations, antenna violations $antennas, [expr {[llength $over] / 2}] clock pins over $limit ps"
