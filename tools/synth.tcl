# Synthesis of one level; the Makefile passes the settings in the environment

set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_STDCELL_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF) $::env(SYNTH_MACRO_LEF)

# Registers are kept one to one with the RTL so that sign-off's register
# checks and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Hardened partitions stay instances of their port lists.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
synthesize -stages $stages {*}$options

write_netlist $netlist

report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
report_checks -unconstrained -path_count 5 > $report_dir/synth_unconstrained.rpt
report_wns > $report_dir/synth_wns.rpt
