# Views of the ECO slice for the top: LEF once, Liberty for one corner a session

set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
set_thread_count $::env(NUM_CORES)

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

# The driving cell that the slice's SDC puts on its inputs would be counted
# into every arc of the model, so the constraints are read without it.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_out [open $out/vbf_slice_nodrive.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/vbf_slice_nodrive.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name vbf_slice_$corner $out/vbf_slice_$corner.lib
# The LEF keeps the real shapes along the edges, as the frozen views do: a
# fully closed outline reaches under the fe_ pins.
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(LEF_OPTIONS) $out/vbf_slice.lef
}
