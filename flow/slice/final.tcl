# Final database, netlist and DEF, then timing on extracted parasitics

set stage_input $::env(RESULTS_DIR)/11_fill.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

set reports $::env(REPORTS_DIR)
check_antennas -report_file $reports/final_antennas.rpt
drt::check_drc -output_file $reports/final_drc.rpt

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_bank_clock $reports/final_clock.rpt
report_hold_buffers $reports/final_hold_buffers.rpt
report_stage_timing $reports final
report_clock_skew > $reports/final_skew.rpt
report_design_area > $reports/final_area.rpt
