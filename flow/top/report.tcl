# Timing of the placed top at the slow corner, with ideal clocks and placement parasitics

set stage_input $::env(RESULTS_DIR)/7_dpl.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f ns" [get_property [lindex $paths 0] slack]]
}

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set out [open $reports/placement_timing.rpt w]

# clocks
foreach clock {core_clk host_clk} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    puts $out [format "%-32s %s" "$clock $kind" [worst_slack $paths]]
  }
}

# slice boundary
# The broadcast crosses up to 2.2 mm to the outer slices in one cycle.
set boundary [list \
  "setup into slice vox_ cfg_ acq_" [find_timing_paths -to [get_pins {u_slice*/vox_* u_slice*/cfg_* u_slice*/acq_*}] -path_delay max] \
  "setup into slice fe_" [find_timing_paths -to [get_pins u_slice*/fe_*] -path_delay max] \
  "setup from slice sum_" [find_timing_paths -from [get_pins u_slice*/sum_data*] -path_delay max]]
foreach {label paths} $boundary {
  puts $out [format "%-32s %s" $label [worst_slack $paths]]
}
close $out

report_tns -max -digits 3 >> $reports/placement_timing.rpt
report_tns -min -digits 3 >> $reports/placement_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placement_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placement_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placement_limits.rpt
check_setup -verbose > $reports/placement_check_setup.rpt

set summary [open $reports/placement_timing.rpt]
puts [read $summary]
close $summary
