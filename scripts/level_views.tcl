# Netlist and parasitics of one routed level, both from its final database

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
