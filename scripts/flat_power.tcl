# Power of the top with the slices linked in, for the activity of one window

if {[llength $::env(CHECK_LIBS)] == 0} {
  puts "ERROR no Liberty given"
  exit 1
}
foreach lib $::env(CHECK_LIBS) {
  puts "Liberty $lib"
  read_liberty $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design vbf_top

set ::SIGNOFF_MODE $::env(CHECK_MODE)
if {$::env(CHECK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

puts "parasitics $::env(CHECK_TOP_SPEF), and $::env(CHECK_SLICE_SPEF) in each slice"
read_spef $::env(CHECK_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(CHECK_SLICE_SPEF)
}

read_saif -scope dut $::env(CHECK_SAIF)

# Every pin must take its activity from the file, or from a clock definition
# or a constant, whose rates are then compared with the file. A pin on no
# net, such as a spare cell's open output, drives nothing that a file could
# describe; it is listed as unconnected and keeps the activity propagated
# from its inputs.
set listing [open $::env(CHECK_ORIGINS) w]
set others 0
set unconnected 0
set index 0
set ports [get_ports *]
foreach object [concat $ports [get_pins -hierarchical *]] {
  set is_pin [expr {[incr index] > [llength $ports]}]
  lassign [get_property $object activity] density duty origin
  if {$origin eq "saif"} {
    continue
  }
  if {$is_pin && [llength [get_nets -quiet -of_objects $object]] == 0} {
    puts $listing "unconnected [get_full_name $object] $density $duty"
    incr unconnected
    continue
  }
  puts $listing "$origin [get_full_name $object] $density $duty"
  if {$origin ni {clock constant}} {
    incr others
  }
}
puts "$unconnected pins on no net"

close $listing
if {$others} {
  puts "ERROR $others pins of the design took no activity from $::env(CHECK_SAIF) (see $::env(CHECK_ORIGINS))"
  exit 1
}

report_power -digits 6
report_power -format json -digits 6 > $::env(CHECK_POWER_JSON)
