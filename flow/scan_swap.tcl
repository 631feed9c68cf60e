source flow/liberty.tcl
read_db $::env(LAYOUT_DIR)/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# drops a net that drives nothing any more, with its tie cell
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# flops to their scan twins, keeping name and size
# A new instance takes the place of each flop, because the twin has two more pins.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^sg13g2_(sdfrbpq?_\d|slgcp_1)$} $master_name]} {
    continue
  }
  if {![regexp {^sg13g2_dfrbpq?_\d$} $master_name]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [string map {dfrbp sdfrbp} $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops replaced by their scan twins"

# clock gates take the scan enable on their test pin
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  set old_net [$sce getNet]
  if {$old_net ne $scan_en_net} {
    if {$old_net ne "NULL"} {
      $sce disconnect
      drop_if_unloaded $old_net
    }
    $sce connect $scan_en_net
  }
  incr gates
}
puts "scan swap: $gates clock gates on scan_en"

write_db $::env(LAYOUT_DIR)/scan_swap.odb
write_def $::env(LAYOUT_DIR)/scan_swap.def
