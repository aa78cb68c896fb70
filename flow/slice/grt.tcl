# Global route, antenna repair and timing at global route

set stage_input $::env(RESULTS_DIR)/8_cts.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# layer capacity
# The lower layers give up the most, because Metal2 and Metal3 crowd the
# detailed router most. The tracks are already on the cells' grid.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(REPORTS_DIR)
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports 9_grt_before_repair

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/9_antennas.rpt

# timing repair on the global routes, only where a corner misses
estimate_parasitics -global_routing
set misses 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0.0} {
      set misses 1
    }
  }
}
if {$misses} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.0
  repair_hold
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose

report_bank_clock $reports/9_grt_clock.rpt
report_stage_timing $reports 9_grt

write_db $::env(RESULTS_DIR)/9_grt.odb
