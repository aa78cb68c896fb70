# Slow and fast corners and the design of one stage after placement

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $stage_input

# The port budgets count from the mean register arrival once the tree stands,
# so the constraints are read with the tree flag set after clock tree synthesis.
set ::clock_tree_built $clock_tree_built
source $::env(FLOW_DIR)/strict_sdc.tcl
read_sdc_strict $::env(SDC_FILE)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
