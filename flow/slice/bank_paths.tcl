# Bank clock lead and bank paths on sign-off's netlist and parasitics, slow and fast

set signoff $::env(SIGNOFF_DIR)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_verilog $signoff/layout/final.v
link_design $::env(DESIGN_NAME)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $signoff/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $signoff/parasitics/fast_1p32V_m40C.spef

source $::env(FLOW_DIR)/clock_report.tcl
set report $::env(REPORTS_DIR)/bank_paths.rpt
report_bank_clock $report

set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
set out [open $report a]
foreach corner {slow fast} {
  foreach {title delay from to} [list \
    "hold into the banks" min {} $bank_inputs \
    "read path" max $bank_outputs {} \
    "address, data and control into the banks" max {} $bank_inputs] {
    set text ""
    set ends {}
    if {$from ne ""} {
      lappend ends -from $from
    }
    if {$to ne ""} {
      lappend ends -to $to
    }
    sta::with_output_to_variable text {
      report_checks -path_delay $delay {*}$ends -scenes $corner -format end -group_path_count 1
    }
    puts $out "\n$title, $corner\n$text"
  }
}
close $out
