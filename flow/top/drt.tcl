# Detailed route of the top, antenna repair and the router's own checks

set stage_input $::env(RESULTS_DIR)/9_grt.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
set_dont_use $::env(DONT_USE_CELLS)

detailed_route -output_drc $::env(REPORTS_DIR)/10_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

# antennas left by the route
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/10_antenna.rpt]
if {$antennas > 0} {
  # Port nets are kept untouchable so that repair keeps their buffers, and
  # the antenna repair then has only layer jumps for them. A diode does not
  # take the buffer away, so those nets are opened to the repair alone.
  set file [open $::env(REPORTS_DIR)/10_antenna.rpt]
  set opened {}
  foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend opened $net
    }
  }
  close $file
  puts "drt: [llength $opened] untouchable nets opened to the antenna repair"
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  foreach net $opened {
    $net setDoNotTouch 1
  }
  detailed_placement
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/10_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/10_antenna.rpt]
}

# timing on extracted wires
# Setup and hold are repaired on the routed design, which is routed and
# extracted again after each round.
source $::env(FLOW_DIR)/../common/lef_vias.tcl
source tools/pnr_hooks.tcl
repair_on_routes $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules \
  $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

# clock buffers resized on the routed design
# A revision lists them in CLOCK_RESIZE (instance and master in turn), with
# its reason beside the setting. Only their cells move, and only their nets
# are routed again.
if {[info exists ::env(CLOCK_RESIZE)]} {
  source $::env(FLOW_DIR)/../eco/common.tcl
  set start_instances [instance_state]
  set start_nets [net_state]
  foreach {name master} $::env(CLOCK_RESIZE) {
    if {[$block findInst $name] eq "NULL"} {
      error "drt: no clock buffer $name to resize"
    }
    replace_cell $name $master
  }
  legalize_changed $start_instances
  global_route -start_incremental
  lassign [unroute_changed $start_instances $start_nets] changed rerouted
  global_route -end_incremental
  set ::env(ANTENNA_DIODE) $::env(DIODE_CELL)
  lassign [route_changed $::env(REPORTS_DIR) $start_instances] markers antennas
  puts "drt: $changed clock buffers resized, $rerouted nets routed again, $markers router markers"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/10_antenna.rpt]

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/10_drc_check.rpt
set file [open $::env(REPORTS_DIR)/10_drc_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]
puts "drt: $markers router markers, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $antennas > 0 || $faults > 0} {
  error "drt: the routed top is not clean"
}

write_db $::env(RESULTS_DIR)/10_drt.odb
