# One mode's constraints resolved on the routed layout, for the hand-off

set design $::env(SDC_DESIGN)
set mode $::env(SDC_MODE)
set corners {slow typ fast}

foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(SDC_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find only with the tree marked as built. With all
# three corners loaded they take the register nearest the mean at every one.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT).body
set body [open $::env(SDC_OUT).body]
set out [open $::env(SDC_OUT) w]
puts $out "# $design, mode $mode: $::env(SDC_SOURCE) resolved on the routed layout"
puts $out "# with its sign-off parasitics. The reason for each exception is in that file."
puts -nonewline $out [read $body]
close $body
close $out
file delete $::env(SDC_OUT).body
