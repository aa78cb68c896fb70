# Boundary paths of the slice and the top at one corner and mode, flat or one level alone

set_thread_count $::env(CHECK_THREADS)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {$view eq "slice"} {
  link_design vbf_slice
} else {
  link_design vbf_top
}

# parasitics
# Each level's SPEF comes from its own extraction, and a flat run reads the
# slice's once per instance.
proc read_parasitics {view} {
  read_spef $::env(CHECK_SPEF)
  if {$view eq "flat"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice $::env(CHECK_SLICE_SPEF)
    }
  }
}
read_parasitics $view

# constraints
# The port budgets count from the mean register arrival, which the SDC
# measures on the wires read above. The timer keeps the reduced nets that it
# measured with, so the set_load of the SDC only reaches them once the
# parasitics are read again.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics $view

# every loaded net annotated
# Bank outputs that the design leaves open have no wire, so only a driver
# with some load on its net counts.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[catch {get_pins $name} driver]} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
    puts "unannotated: $name"
    incr unannotated
  }
}

# boundary classes
if {$view eq "slice"} {
  set fe_ports [get_ports {fe_data[*] fe_strobe}]
  set classes [list \
    fe [list -from $fe_ports] \
    broadcast [list -from [get_ports {vox_* cfg_* acq_*}]] \
    sum [list -to [get_ports {sum_data[*]}]]]
} elseif {$view eq "top"} {
  set fe_ports [get_ports {fe_data[*] fe_strobe[*]}]
  set classes [list \
    fe [list -from $fe_ports] \
    broadcast [list -to [get_pins {u_slice*/vox_* u_slice*/cfg_* u_slice*/acq_*}]] \
    sum [list -from [get_pins {u_slice*/sum_data[*]}]]]
} else {
  set fe_ports [get_ports {fe_data[*] fe_strobe[*]}]
  set classes [list \
    fe [list -from $fe_ports] \
    broadcast [list -through [get_pins {u_slice*/vox_* u_slice*/cfg_* u_slice*/acq_*}]] \
    sum [list -through [get_pins {u_slice*/sum_data[*]}]]]
}
lappend classes overall {}

# The launch latency of a path is read from its expanded report, as the clock
# arrival on the line before the start pin or before a port's input delay.
# One report_checks sets that format for the reports of single paths below.
with_output_to_variable unused {
  report_checks -path_delay max -format full_clock_expanded -digits 4
}

proc launch_latency {text start} {
  set previous ""
  set body 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {!$body} {
      set body [string match "-----*" [string trim $line]]
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[string match "*input external delay*" $line] || [lsearch -exact $words $start] >= 0} {
      return $previous
    }
    if {[llength $words] >= 2 && [string is double -strict [lindex $words 1]]} {
      set previous [lindex $words 1]
    }
  }
  return ""
}

set table [open $::env(CHECK_TABLE) w]
puts $table [join {view mode corner class side slack_ns paths startpoint endpoint launch_latency_ns capture_latency_ns} \t]
puts $table [join [list $view $mode $corner unannotated count $unannotated 0 - - - -] \t]
foreach {class selector} $classes {
  set count [expr {$class eq "overall" ? 1 : 100000}]
  foreach side {max min} {
    set ends [find_timing_paths {*}$selector -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $table [join [list $view $mode $corner $class $side none 0 - - - -] \t]
      puts "PATH $class $side none"
      continue
    }
    set worst [lindex $ends 0]
    set start [get_full_name [[[$worst path] start_path] pin]]
    set end [get_full_name [$worst pin]]
    with_output_to_variable text {
      sta::report_path_end $worst
    }
    set launch [launch_latency $text $start]
    if {$launch eq ""} {
      error "no launch clock arrival in the report of $class $side"
    }
    set slack [format %.4f [expr {[$worst slack] * 1e9}]]
    set capture [format %.4f [expr {[$worst target_clk_delay] * 1e9}]]
    puts $table [join [list $view $mode $corner $class $side $slack [llength $ends] $start $end $launch $capture] \t]
    puts "PATH $class $side $slack $start -> $end, launch $launch ns, capture $capture ns, [llength $ends] endpoints"
    puts $text

    # every fe_ port reaches a register of its own
    # A sample register behind an enable also takes fe_strobe, whose path can
    # be the worst one into it, so each port is traced on its own.
    if {$class eq "fe" && $side eq "min"} {
      set reached 0
      foreach port $fe_ports {
        if {[llength [find_timing_paths -from $port -path_delay min]] > 0} {
          incr reached
        }
      }
      puts "FE_PORTS [llength $fe_ports] $reached"
      puts $table [join [list $view $mode $corner fe_ports count [llength $fe_ports] $reached - - - -] \t]
    }
  }
}

# worst setup endpoints from register to register
# At the top alone, the slice's inputs stand for its port registers.
if {[info exists ::env(CHECK_WORST)]} {
  set captures [all_registers -data_pins]
  if {$view eq "top"} {
    set captures [concat $captures [get_pins -filter "direction == input" u_slice*/*]]
  }
  set rank 0
  set ends [find_timing_paths -from [all_registers] -to $captures -path_delay max \
    -group_path_count $::env(CHECK_WORST) -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path_end [lrange $ends 0 [expr {$::env(CHECK_WORST) - 1}]] {
    incr rank
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set slack [format %.4f [expr {[$path_end slack] * 1e9}]]
    set capture [format %.4f [expr {[$path_end target_clk_delay] * 1e9}]]
    puts $table [join [list $view $mode $corner worst$rank max $slack 1 $start [get_full_name [$path_end pin]] - $capture] \t]
  }
}
close $table
puts "RESULT done"
