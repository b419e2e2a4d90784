read_db $::env(HANDOFF_ODB)

# The kit has one set of extraction rules, so this one SPEF serves SS, TT
# and FF, as at sign-off. Via resistances come from the database, where the
# flow stored the platform's figures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_spef $::env(HANDOFF_DIR)/spef/potoroo_dnr.spef
