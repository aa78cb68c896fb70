# Clock, hold-buffer and slack reports shared by the stages after the tree

# Mean of the early and late rising arrival at a pin, in ns.
proc rise_arrival {pin corner} {
  set text ""
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

proc rise_slew {pin corner} {
  set text ""
  sta::with_output_to_variable text { report_slews -scenes $corner -digits 6 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no slew at [get_full_name $pin] ($corner)"
  }
  return $slew
}

# Register clock pins of the flops, without banks and clock gates.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_bank_clock {file} {
  set out [open $file w]
  set flops [flop_clock_pins]
  set banks [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MASTER)" *] -filter "name == A_CLK"]
  puts $out [format "%-6s %9s %9s %9s %9s %11s" corner mean_ns min_ns max_ns skew_ns max_slew_ns]
  foreach corner {slow fast} {
    set times {}
    set slew 0.0
    foreach pin $flops {
      lappend times [rise_arrival $pin $corner]
      set slew [expr {max($slew, [rise_slew $pin $corner])}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set means($corner) $mean
    puts $out [format "%-6s %9.3f %9.3f %9.3f %9.3f %11.3f" $corner $mean $low $high [expr {$high - $low}] $slew]
  }
  puts $out ""
  puts $out [format "%-28s %-6s %10s %8s %8s" "bank clock pin" corner arrival_ns lead_ns slew_ns]
  foreach pin $banks {
    foreach corner {slow fast} {
      set arrival [rise_arrival $pin $corner]
      puts $out [format "%-28s %-6s %10.3f %8.3f %8.3f" [get_full_name $pin] $corner \
        $arrival [expr {$means($corner) - $arrival}] [rise_slew $pin $corner]]
    }
  }
  close $out
}

proc design_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / ($dbu * $dbu)}
}

# Hold buffers are the cells that hold repair adds, named hold* by the repair.
proc report_hold_buffers {file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set total [design_cell_area]
  set out [open $file w]
  puts $out [format "hold buffers       %d" $count]
  puts $out [format "hold buffer area   %.1f um2" $area]
  puts $out [format "cell area          %.1f um2" $total]
  puts $out [format "share of cell area %.2f %%" [expr {100.0 * $area / $total}]]
  close $out
}

proc report_stage_timing {reports stage} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew} > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  set summary [open $reports/${stage}_timing.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
        [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  close $summary
}

# Hold repair with the banks' own margin. The bank's hold grows with its clock
# slew and the lead shrinks at the fast corner, so every path into a bank
# keeps BANK_HOLD_MARGIN of hold slack. The repair sees that as a larger hold
# uncertainty on the bank clock pins, which is taken off again afterwards.
proc repair_hold {} {
  set bank_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MASTER)" *] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {$::env(BANK_HOLD_MARGIN) + 0.05}] $bank_clocks
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_clock_uncertainty -hold $bank_clocks
}
