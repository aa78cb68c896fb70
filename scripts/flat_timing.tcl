# Timing of the top with the four slices linked in flat, at one corner

foreach lib $::env(CHECK_LIBS) {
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

# The SDC loads the ports, so the parasitics are read after it.
read_spef $::env(CHECK_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(CHECK_SLICE_SPEF)
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set corner $::env(CHECK_CORNER)
set setup [worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
set hold [worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]

# Every fe_ bit enters a slice register through the slice's pin, so each
# port's own worst hold path is that register's.
set fe_worst ""
set fe_failing 0
set fe_ports 0
foreach port [get_ports {fe_data[*] fe_strobe[*]}] {
  incr fe_ports
  set slack [worst [find_timing_paths -from $port -path_delay min]]
  if {$slack eq ""} {
    puts "unconstrained: [get_full_name $port]"
    incr fe_failing
    continue
  }
  if {$slack < 0} {
    incr fe_failing
  }
  if {$fe_worst eq "" || $slack < $fe_worst} {
    set fe_worst $slack
  }
}

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -from [get_ports {fe_data[*] fe_strobe[*]}] -path_delay min -digits 3

puts "FIGURE flat_setup_${corner}_ns [format %.3f $setup]"
puts "FIGURE flat_hold_${corner}_ns [format %.3f $hold]"
puts "FIGURE flat_fe_hold_${corner}_ns [format %.3f $fe_worst]"
puts "$fe_ports fe_ ports, $fe_failing with negative or no hold slack"
if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0 || $fe_failing > 0 || $fe_ports != 772} {
  puts "RESULT fail"
} else {
  puts "RESULT pass"
}
