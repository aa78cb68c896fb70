# Parasitics of a routed level for the flat checks, from its final database

read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
