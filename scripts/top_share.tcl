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
# CHECK_ONLY names one class to judge, for the bad inputs
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
puts [format "mean core_clk register arrival %.3f ns over %d registers" $mean $count]
set over 0
foreach {class pattern} {
  broadcast {u_slice*/vox_* u_slice*/cfg_* u_slice*/acq_* u_slice*/slice_id*}
  reset {u_slice*/core_rst_n}
} {
  if {$only ne "" && $only ne $class} {
    continue
  }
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
# sum_ returns
# The slice's 6.0 ns output budget is the part of the period that the path
# from its sum_ pins to a top register may take, counted to the mean
# register arrival. The top's share of a path is therefore its delay from
# the slice pin to the register's data pin, plus the register's setup time,
# less how much later than the mean the register's clock arrives. Clock
# uncertainty is charged to the slice, as on the inputs.
set return_pins [expr {$only in {"" return} ? [get_pins u_slice*/sum_*] : {}}]
if {$only in {"" return} && [llength $return_pins] == 0} {
  puts "RESULT fail: no sum_ pin on the slices"
  exit 1
}
set worst 0.0
set worst_pin ""
set timed 0
foreach pin $return_pins {
  set pin_name [get_full_name $pin]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 20 -endpoint_path_count 20]
  foreach path_end $ends {
    set pin_arrival ""
    foreach point [$path_end points] {
      if {[get_full_name [$point pin]] eq $pin_name} {
        set pin_arrival [$point arrival]
      }
    }
    if {$pin_arrival eq ""} {
      puts "RESULT fail: a path through $pin_name does not pass it"
      exit 1
    }
    set share [expr {([$path_end data_arrival_time] - $pin_arrival + [$path_end margin] \
      - [$path_end target_clk_delay]) * 1e9 + $mean}]
    if {$share > $worst} {
      set worst $share
      set worst_pin $pin_name
    }
  }
  if {[llength $ends] > 0} {
    incr timed
  }
}
if {$only ni {"" return}} {
  # not judged
} elseif {$timed != [llength $return_pins]} {
  puts "RESULT fail: [expr {[llength $return_pins] - $timed}] sum_ pins reach no register"
  exit 1
}
if {$only in {"" return}} {
  puts [format "return: %d pins, worst share %.3f ns from %s, limit %.3f ns" $timed $worst $worst_pin $limit]
  puts [format "FIGURE top_share_return_ns %.3f" $worst]
  if {$worst > $limit} {
    incr over
  }
}

if {$over > 0} {
  puts "RESULT fail: the top takes more than its share on $over classes"
  exit 1
}
puts "RESULT pass"
