# Global placement before the chains are stitched

set stage_input $::env(RESULTS_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

write_db $::env(RESULTS_DIR)/5_gpl.odb
