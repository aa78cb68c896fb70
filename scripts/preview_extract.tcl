# Parasitics of a frozen layout under other extraction rules, read from its DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# The cut layers take the technology LEF's resistance, as in sign-off.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "CUT [$layer getName] [$layer getResistance]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
