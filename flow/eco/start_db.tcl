# The frozen layout as an OpenROAD database, read from its DEF with the kit it was built on

foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
