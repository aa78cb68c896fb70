# Global route of the top, timing repair on its parasitics and antenna repair

set stage_input $::env(RESULTS_DIR)/8_cts.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# layer capacity
# Metal2 carries most of the pin access under the cells, so it is kept the
# emptiest to spare the detailed router.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -guide_file $::env(RESULTS_DIR)/9_grt.guide \
  -congestion_report_file $::env(REPORTS_DIR)/9_congestion.rpt -verbose

# timing on the global routes
# Hold is left to the repair on extracted wires. The global routes make the
# accumulator's branch of the tree read 0.3 ns later than it comes out, and
# padding against that took about 1,100 buffers that were not needed.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)

# scan_en into the slices
# The slices capture scan_en on their early clock, so its pins take the
# earliest stage of the chain within reach.
source $::env(FLOW_DIR)/shortcut.tcl
shorten_pin_chains $::env(SHORTCUT_PINS) $::env(SHORTCUT_REACH) $::env(DIODE_CELL)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/9_grt.guide

# antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/9_antenna.rpt

estimate_parasitics -global_routing
report_clock_figures $::env(REPORTS_DIR)/9_clock.rpt
report_hold_cells $::env(REPORTS_DIR)/9_hold_cells.rpt
foreach corner {slow fast} {
  foreach delay {max min} {
    puts [format "%s %s: worst %.3f ns" $corner $delay [worst_slack -$delay -scene $corner]]
  }
}
report_tns -max -digits 3
report_tns -min -digits 3

write_db $::env(RESULTS_DIR)/9_grt.odb
