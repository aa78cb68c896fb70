# Placement parasitics of one level as SPEF, for the flat timing and power checks

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(CHECK_RC)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
