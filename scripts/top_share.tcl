# The top's share of the paths into the slices, against the slice budget less its reserve

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vbf_top
read_spef $::env(CHECK_SPEF)
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# mean register arrival
# The slice's input budget counts from the mean arrival of core_clk at the
# registers, so the top's share is the arrival at the slice pin less that mean.
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "RESULT fail: no core_clk register has a clock arrival"
  exit 1
}
set mean [expr {$total / $count}]

set limit $::env(CHECK_LIMIT)
puts [format "mean core_clk register arrival %.3f ns over %d registers" $mean $count]
set over 0
foreach {class pattern} {
  broadcast {u_slice*/vox_* u_slice*/cfg_* u_slice*/acq_* u_slice*/slice_id*}
  reset {u_slice*/core_rst_n}
} {
  set ends [find_timing_paths -to [get_pins $pattern] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    puts "RESULT fail: no path reaches the $class pins"
    exit 1
  }
  set worst 0.0
  set worst_pin ""
  foreach path_end $ends {
    set share [expr {[$path_end data_arrival_time] * 1e9 - $mean}]
    if {$share > $worst} {
      set worst $share
      set worst_pin [get_full_name [$path_end pin]]
    }
  }
  puts [format "%s: %d pins, worst share %.3f ns at %s, limit %.3f ns" $class [llength $ends] $worst $worst_pin $limit]
  puts [format "FIGURE top_share_%s_ns %.3f" $class $worst]
  if {$worst > $limit} {
    incr over
  }
}
if {$over > 0} {
  puts "RESULT fail: the top takes more than its share on $over classes"
  exit 1
}
puts "RESULT pass"
