# Final database, DEF and netlist of the top, then extraction and the timing reports

set stage_input $::env(RESULTS_DIR)/11_fill.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl

# Extraction drops the router's patches, so everything is written first.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

source $::env(FLOW_DIR)/../common/lef_vias.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports $::env(REPORTS_DIR)

report_clock_figures $reports/final_clock.rpt
report_hold_cells $reports/final_hold_cells.rpt

set out [open $reports/final_timing.rpt w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    puts $out [format "%-5s %-5s worst %7.3f ns" $corner $kind [worst_slack -$delay -scene $corner]]
  }
}

# bank paths
# The read path runs from each bank output to its capture flop, and hold is
# checked at every bank input.
set bank_cells [get_cells -hierarchical *u_bank]
set outputs [get_pins -of_objects $bank_cells -filter "direction == output"]
set inputs [get_pins -of_objects $bank_cells -filter "direction == input"]
foreach corner {slow fast} {
  set read [lindex [find_timing_paths -from $outputs -path_delay max -scene $corner] 0]
  set hold [lindex [find_timing_paths -to $inputs -path_delay min -scene $corner] 0]
  set address [lindex [find_timing_paths -to $inputs -path_delay max -scene $corner] 0]
  puts $out [format "%-5s bank read path %7.3f ns, hold into the bank %7.3f ns, setup into the bank %7.3f ns" \
    $corner [get_property $read slack] [get_property $hold slack] [get_property $address slack]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/final_hold.rpt
report_checks -to [get_pins -of_objects $bank_cells -filter "direction == input"] -path_delay min \
  -group_path_count 4 -digits 3 > $reports/final_bank_hold.rpt
report_checks -from [get_pins -of_objects $bank_cells -filter "direction == output"] -path_delay max \
  -group_path_count 4 -digits 3 > $reports/final_bank_read.rpt
report_tns -max -digits 3 >> $reports/final_timing.rpt
report_tns -min -digits 3 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

write_spef $::env(RESULTS_DIR)/final.spef

set file [open $reports/final_timing.rpt]
puts [read $file]
close $file
