# Detailed placement and timing at placement

set stage_input $::env(RESULTS_DIR)/6_stitch.odb
if {[info exists ::env(PLACE_INPUT)]} {
  set stage_input $::env(RESULTS_DIR)/$::env(PLACE_INPUT)
}
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# repair after stitching
estimate_parasitics -placement
repair_design
if {[info exists ::env(TIE_SHARE_FANOUT)]} {
  source $::env(FLOW_DIR)/../common/ties.tcl
  puts "dpl: [share_ties $::env(TIE_SHARE_FANOUT) $::env(TIE_SHARE_REACH)] tie cells shared out"
}
detailed_placement
check_placement -verbose

# timing at the slow corner, wires estimated from placement
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_limits.rpt
set summary [open $reports/7_timing.rpt w]
puts $summary [format "setup WNS %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup TNS %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns" [sta::worst_slack -min]]
puts $summary [format "hold TNS %.3f ns" [sta::total_negative_slack -min]]
close $summary

# gaps in the constraints stop the flow
set setup_findings ""
sta::with_output_to_variable setup_findings { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set findings [open $reports/7_check_setup.rpt w]
puts -nonewline $findings $setup_findings
close $findings
if {[string trim $setup_findings] ne ""} {
  error "placement: check_setup found\n$setup_findings"
}

# signal layers, for the floorplan check
set routing_layers [open $reports/7_routing_layers.rpt w]
puts $routing_layers "signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $routing_layers

write_db $::env(RESULTS_DIR)/7_dpl.odb
write_def $::env(RESULTS_DIR)/7_dpl.def
write_verilog $::env(RESULTS_DIR)/7_dpl.v
