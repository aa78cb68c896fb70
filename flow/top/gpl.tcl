# First global placement of the top's own cells, before the chains are stitched

set stage_input $::env(RESULTS_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# A level with slack in hand can be placed for wire length alone, which
# leaves the buffering to the repairs that follow.
if {[info exists ::env(PLACE_WIRELENGTH_ONLY)]} {
  global_placement -density $::env(PLACE_DENSITY) -random_seed 1
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
}

write_db $::env(RESULTS_DIR)/5_gpl.odb
