set platform $::env(PLATFORM_DIR)

# routed layout from its DEF, or the flow's database for the self-tests
if {[info exists ::env(KIT_DB)]} {
  read_db $::env(KIT_DB)
} else {
  foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
  }
  read_def $::env(KIT_DEF)
}

# cut resistance of the technology LEF
# The layout flow leaves the vias at a tenth of the technology's cut resistance, so each cut layer
# is set back to its LEF value. KIT_CUTS=database keeps the database's values, for the self-tests only.
set tech [ord::get_db_tech]
set keep [expr {[info exists ::env(KIT_CUTS)] && $::env(KIT_CUTS) eq "database"}]
set lef [open $platform/lef/sg13g2_tech.lef]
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
    if {!$keep} {
      [$tech findLayer $layer] setResistance $ohms
    }
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  error "kit spef: no cut resistance in $platform/lef/sg13g2_tech.lef"
}

# cut resistance as extracted, for the checks that read this extraction
set record [open $::env(KIT_SPEF).cuts w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts $record "[$layer getName] [$layer getResistance]"
  }
}
close $record

# nominal wires by the kit's rules, the first model of the file
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
