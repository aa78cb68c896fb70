# Area-recovery candidates of an ECO level on sign-off's parasitics, one corner a session

set_thread_count $::env(NUM_CORES)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RECOVERY_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RECOVERY_SPEF)
source [file dirname [info script]]/../flow/eco/recover.tcl

recovery_protect $::env(CLOCK_PORTS)
set candidates [recovery_candidates {}]
puts "recovery: [llength $candidates] candidates"

set out [open $::env(RECOVERY_TABLE) w]
puts $out [join {class kind cells masters area loads setup_ns hold_ns delay_ns slew_ns load_pf} \t]
foreach candidate $candidates {
  lassign $candidate class kind cells masters area
  set layout [candidate_layout $candidate]
  lassign $layout merged outputs driver pins loads
  set setup [worst_pin_slack $pins max]
  set hold [worst_pin_slack $pins min]
  set delay [estimated_delay $layout $candidate]
  set load [merged_load_estimate $layout]
  if {$kind eq "resize"} {
    set master [lindex $masters 0]
    set output [lindex [split $driver /] end]
    set resistance [get_property [get_lib_pins */$master/$output] drive_resistance]
    set load [net_load $merged]
  } else {
    set resistance [drive_resistance $driver]
  }
  set slew [expr {[get_property [get_pins $driver] slew_max] + 1.2 * $resistance * ($load - [net_load $merged])}]
  if {$kind eq "resize"} {
    set slew [expr {[get_property [get_pins $driver] slew_max] * $resistance / max(1e-6, [drive_resistance $driver])}]
  }
  puts $out [join [list $class $kind [join $cells ,] [join $masters ,] [format %.2f $area] $loads \
    [format %.4f $setup] [format %.4f $hold] [format %.4f $delay] [format %.4f $slew] [format %.4f $load]] \t]
}
close $out

# Flow extraction against sign-off's parasitics
# The endpoints of sign-off's own path report of this corner (setup at slow,
# hold at fast), timed here on its parasitics and on the flow's extraction
# with the updated rules.
if {[info exists ::env(SIGNOFF_PATHS)] && $::env(SIGNOFF_PATHS) ne ""} {
  set side $::env(SIGNOFF_SIDE)
  set file [open $::env(SIGNOFF_PATHS)]
  set endpoints {}
  set last ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} {
      set last $pin
    } elseif {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} {
      set last $pin
    } elseif {[regexp {data arrival time} $line] && $last ne "" && ![info exists arrival_pin]} {
      set arrival_pin $last
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack] && [info exists arrival_pin]} {
      if {![dict exists $endpoints $arrival_pin]} {
        dict set endpoints $arrival_pin $slack
      }
      unset arrival_pin
    }
  }
  close $file
  set escaped {}
  dict for {pin slack} $endpoints {
    if {[string first \\ $pin] < 0} {
      set pin [string map {[ \\[ ] \\]} $pin]
    }
    dict set escaped $pin $slack
  }
  set endpoints $escaped
  set spef_slacks [dict map {pin slack} $endpoints { get_property [get_pins $pin] slack_$side }]
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RULES)
  set out [open $::env(OFFSET_TABLE) w]
  puts $out [join {endpoint signoff_ns spef_here_ns flow_extraction_ns} \t]
  dict for {pin slack} $endpoints {
    puts $out [join [list $pin $slack [format %.4f [dict get $spef_slacks $pin]] \
      [format %.4f [get_property [get_pins $pin] slack_$side]]] \t]
  }
  close $out
}
