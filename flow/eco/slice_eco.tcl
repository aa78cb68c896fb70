# Kit-update ECO of the routed slice: banned cells out, repair under the new RC, incremental route

set stage_input $::env(ECO_INPUT)
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/recover.tcl
source tools/pnr_hooks.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# frozen state
remove_fillers
set frozen_masters [master_counts]
set banned_before [banned_report $reports/eco_banned_before.rpt $frozen_masters]
cell_summary $reports/eco_cells_before.rpt
report_hold_buffers $reports/eco_hold_buffers_before.rpt
set frozen_instances [instance_state]
set frozen_nets [net_state]

# global routes of the frozen layout, for the estimates and the incremental route
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $reports eco_frozen

global_route -start_incremental

# like-for-like swaps
# The delay cells have no allowed twin; they become buffers, and hold repair
# pads whatever delay they gave.
set swaps {
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set swapped [swap_masters $swaps]
puts "eco: $swapped cells swapped"

# a221oi split
set splits [split_a221oi $results/split_instances.txt]
puts "eco: $splits a221oi cells split"
global_connect

# area recovery on the frozen wires
# Every net but the split ones still has its routed wires, so the recovery
# is judged on their extraction with the updated rules.
recover_area core_clk $::env(RECOVERY_EXCLUDED) $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair under the new RC
# The split and merged nets get their global routes before the estimate.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_swapped
repair_design
# Setup repair changes cells on failing paths alone. Its sizing of every
# cell for slack and area would give back recovered area and speed up paths
# that hold repair then pads.
repair_setup_failing $::env(SETUP_MARGIN)
repair_hold

# legalize and route again
legalize_changed $frozen_instances
check_placement -verbose
global_connect

lassign [unroute_changed $frozen_instances $frozen_nets] changed rerouted
puts "eco: $changed cells changed or moved, $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_grt

# route
lassign [route_changed $reports $frozen_instances] markers antennas
puts "eco: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $results/eco_failed.odb
  error "eco: the routed slice is not clean"
}

# fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set eco_masters [master_counts]
set banned_after [banned_report $reports/eco_banned_after.rpt $eco_masters]
cell_summary $reports/eco_cells_after.rpt
report_hold_buffers $reports/eco_hold_buffers_after.rpt
if {$banned_after > 0} {
  error "eco: $banned_after banned cells are left"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on the updated extraction rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_bank_clock $reports/final_clock.rpt
report_stage_timing $reports final
report_design_area > $reports/final_area.rpt
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] eq "core_clk"} continue
  set port
}]
recovery_report $reports/recovery.rpt $reports/recovery_failed.txt [dict create \
  "input ports to registers" [list -from $data_inputs] \
  "registers to output ports" [list -to [all_outputs]]]
puts "eco: banned cells $banned_before before, $banned_after after"
