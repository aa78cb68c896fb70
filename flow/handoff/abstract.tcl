# Block views for the hand-off: Liberty of one corner a session, and the LEF

set_thread_count $::env(NUM_CORES)
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The driving cell of the block's constraints would be counted into every arc
# of the model, so the views are written from a copy without it.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $out/${design}_${corner}_nodrive.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/${design}_${corner}_nodrive.sdc
set_propagated_clock [all_clocks]

# parasitics of this corner, as sign-off extracted them
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef {*}$::env(VIEW_LEF_OPTIONS) $::env(VIEW_LEF)
}
