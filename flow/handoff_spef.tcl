read_db $::env(HANDOFF_LAYOUT)/final.odb

# nominal wires by the kit's extraction rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
