# Repair and detailed placement of the top's own cells

set stage_input $::env(RESULTS_DIR)/6_stitch.odb
if {[info exists ::env(PLACE_INPUT)]} {
  set stage_input $::env(RESULTS_DIR)/$::env(PLACE_INPUT)
}
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The stitched chains bring scan_en's fanout in at once, so slew and fanout
# are repaired here to give it its buffer tree.
estimate_parasitics -placement
repair_design
if {[info exists ::env(TIE_SHARE_FANOUT)]} {
  source $::env(FLOW_DIR)/../common/ties.tcl
  puts "dpl: [share_ties $::env(TIE_SHARE_FANOUT) $::env(TIE_SHARE_REACH)] tie cells shared out"
}

# The register read mux spans the band and starts out with little setup
# margin at placement, so setup is repaired here rather than after the tree.
# Logic and pin order are kept so that the netlist stays easy to prove.
repair_timing -setup -skip_pin_swap

# A revision short of area gives the slack beyond PLACE_RECOVER_MARGIN back
# in smaller cells.
if {[info exists ::env(PLACE_RECOVER_MARGIN)]} {
  repair_timing -recover_power 100 -setup_margin $::env(PLACE_RECOVER_MARGIN)
}

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_dpl.odb
write_def $::env(RESULTS_DIR)/7_dpl.def
write_verilog $::env(RESULTS_DIR)/7_dpl.v
