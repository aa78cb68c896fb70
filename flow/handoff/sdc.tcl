# One mode's constraints resolved on the routed layout at one corner, for the hand-off

set corner $::env(SDC_CORNER)

foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find only with the tree marked as built. Sign-off
# reads them one corner a session, and so does this.
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
