source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the port or register that a net comes from, through buffers, inverters and clock gates
proc source_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[$net getBTermCount] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
    return [source_of [[$inst findITerm A] getNet]]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return [source_of [[$inst findITerm CLK] getNet]]
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    return [list constant $master]
  }
  return [list cell $inst]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    error "scan stitch: the clock of [$inst getName] comes from no port"
  }
  set clock_of($inst) $clock
  lappend domain($clock) $inst
}
foreach clock [array names domain] {
  puts "scan stitch: [llength $domain($clock)] flops on $clock"
}
if {[lsort [array names domain]] ne {clk hclk}} {
  error "scan stitch: clocks [array names domain], not clk and hclk"
}

# clocks that reach a net through logic, and "constant" for a tie cell
proc clocks_into {net} {
  global clock_of clocks_seen
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists clocks_seen($net)]} {
    return $clocks_seen($net)
  }
  set clocks_seen($net) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[info exists clock_of($inst)]} {
    set clocks [list $clock_of($inst)]
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
    set clocks constant
  } elseif {[$master isBlock] || [$master isSequential]} {
    set clocks {}
  } else {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set clocks [lsort -unique [concat $clocks [clocks_into [$iterm getNet]]]]
      }
    }
  }
  set clocks_seen($net) $clocks
  return $clocks
}

# first stages of synchronizers: data from another clock's registers, or a constant alone
set first_stages 0
foreach inst $flops {
  set clocks [clocks_into [[$inst findITerm D] getNet]]
  set first_stage($inst) [expr {$clocks eq "constant" || [llength [lsearch -all -inline -not -exact \
    [lsearch -all -inline -not -exact $clocks constant] $clock_of($inst)]] > 0}]
  incr first_stages $first_stage($inst)
}
puts "scan stitch: $first_stages flops take data from another clock or a constant alone"

# flops in stripes 50 um high, each stripe in turn west to east and back
# The sorts are stable, so the second keeps the order along each stripe.
proc serpentine {insts} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / (50.0 * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# eight chains: the clk flops shared evenly over chains 0 to 6, the few hclk flops in chain 7
set chains {}
set clk_order [serpentine $domain(clk)]
set count [llength $clk_order]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $clk_order [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend chains [serpentine $domain(hclk)]

# a chain must not end on a first stage: move the nearest plain flop to its end
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && $first_stage([lindex $members $index])} {
    incr index -1
  }
  if {$index < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lset chains $chain $members
}

# bit of a scan port, by its plain or escaped name
proc scan_port {name index} {
  global block
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan stitch: no port $name\[$index\]"
}

# port net, made if the port has none
proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# drops a net that drives nothing any more, with its tie cell
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# stitch: scan_in[i], SCD to Q through the chain, last Q to scan_out[i]
set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net [scan_port scan_in $chain]]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    set old_net [$scd getNet]
    if {$old_net ne "NULL"} {
      $scd disconnect
      drop_if_unloaded $old_net
    }
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }
  set scan_out [scan_port scan_out $chain]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    drop_if_unloaded $old_net
  }
  $scan_out connect $previous
  puts $report [format "chain %d  %-4s  %5d flops  %s ... %s" $chain $clock_of([lindex $members 0]) \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $::env(LAYOUT_DIR)/scan_chains.rpt]

write_db $::env(LAYOUT_DIR)/scan_stitch.odb
write_def $::env(LAYOUT_DIR)/scan_stitch.def
