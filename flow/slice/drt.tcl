# Detailed route

set stage_input $::env(RESULTS_DIR)/9_grt.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/10_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

# The route must be clean before fill.
set violations 0
if {[file exists $reports/10_route_drc.rpt]} {
  set drc [open $reports/10_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/10_drt_failed.odb
  error "detailed route: $violations violations left, see $reports/10_route_drc.rpt"
}

write_db $::env(RESULTS_DIR)/10_drt.odb
