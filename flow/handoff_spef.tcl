read_db $::env(HANDOFF_LAYOUT)/final.odb

# cut resistance of the technology LEF
# The layout flow's wire estimates leave the vias at a tenth of the technology's cut resistance in
# the routed database, so every cut layer is set back to its LEF value before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set type ""
set cuts 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)\s*;} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "handoff spef: $layer cut resistance $ohms ohm"
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  error "handoff spef: no cut resistance in $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"
}

# nominal wires by the kit's extraction rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
