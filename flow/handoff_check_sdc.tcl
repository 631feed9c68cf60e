source flow/handoff_corner.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# the written constraints read with no warning or error
set sdc $::env(HANDOFF_SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]*\].*$} $messages]
if {[llength $faults] > 0} {
  error "handoff check: $sdc does not read cleanly:\n[join $faults \n]"
}

# every input's slack as under the project's constraints, and every output's the same or lower by
# no more than the spread of the clock arrivals
# The project's constraints reach the mean arrival through a clock reference of their own, which
# lands up to about 1.4 ps off the mean itself, so slacks are held to 2 ps on that side.
set text [exec cat $::env(HANDOFF_SLACKS)]
if {![regexp -line {^# output spread ([0-9.]+)$} $text -> spread]} {
  error "handoff check: no output spread in $::env(HANDOFF_SLACKS)"
}
set expected [dict create]
foreach line [split $text \n] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign $line port direction setup hold
  dict set expected $port [list $direction $setup $hold]
}
set misses {}
set lowest 0.0
set widest 0.0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} {
    lappend misses "$name has no slack from the project's constraints"
    continue
  }
  lassign [dict get $expected $name] direction setup hold
  foreach side {max min} want [list $setup $hold] {
    set have [get_property $port slack_$side]
    if {$have eq "INF" || $want eq "INF"} {
      set fault [expr {$have ne $want}]
    } elseif {$direction eq "input"} {
      set fault [expr {abs($have - $want) > 0.002}]
      set widest [expr {max($widest, abs($have - $want))}]
    } else {
      set fault [expr {$have > $want + 0.002 || $have < $want - $spread - 0.002}]
      set lowest [expr {min($lowest, $have - $want)}]
    }
    if {$fault} {
      lappend misses "$direction $name slack_$side $have against $want"
    }
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend misses "$name is not a port"
}
if {[llength $misses] > 0} {
  error "handoff check: $sdc times [llength $misses] port slacks differently:\n[join $misses \n]"
}
puts [format "handoff check: %s reads cleanly; input slacks at most %.4f ns apart, output slacks at most %.4f ns lower (spread %.4f ns)" \
  $sdc $widest [expr {-$lowest}] $spread]
