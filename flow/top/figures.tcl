# Figures of the top's clock trees and hold cells, for the stage reports

# Rising-edge arrival at a pin, midway between early and late.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 6 $pin}
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc report_clock_figures {path} {
  set out [open $path w]
  set banks [get_pins -of_objects [get_cells -hierarchical *u_bank] -filter "name == A_CLK"]
  set slices [get_pins u_slice*/core_clk]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set host [mean_clock_arrival host_clk $corner]
    puts $out [format "%-5s core_clk mean register arrival %7.3f ns" $corner $mean]
    puts $out [format "%-5s host_clk mean register arrival %7.3f ns" $corner $host]
    foreach pin $slices {
      set at [clock_arrival $pin $corner]
      puts $out [format "%-5s %-40s arrival %7.3f ns, lead %6.3f ns, slew %5.3f ns" $corner \
        [get_full_name $pin] $at [expr {$mean - $at}] [clock_slew $pin $corner]]
    }
    foreach pin $banks {
      set at [clock_arrival $pin $corner]
      puts $out [format "%-5s %-40s arrival %7.3f ns, lead %6.3f ns, slew %5.3f ns" $corner \
        [get_full_name $pin] $at [expr {$mean - $at}] [clock_slew $pin $corner]]
    }

    # spread of the registers around the mean
    set lowest 1e9
    set highest -1e9
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[catch {clock_arrival $pin $corner} at]} {
        continue
      }
      set lowest [expr {min($lowest, $at)}]
      set highest [expr {max($highest, $at)}]
      set worst_slew [expr {max($worst_slew, [clock_slew $pin $corner])}]
    }
    puts $out [format "%-5s core_clk registers from %7.3f to %7.3f ns (%+.3f / %+.3f ns of the mean), worst clock slew %.3f ns" \
      $corner $lowest $highest [expr {$lowest - $mean}] [expr {$highest - $mean}] $worst_slew]
  }

  # fanout of every clock net
  set worst 0
  set worst_net ""
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $worst} {
      set worst $loads
      set worst_net [$net getName]
    }
  }
  puts $out "largest clock net fanout $worst ($worst_net)"
  close $out

  set file [open $path]
  puts [read $file]
  close $file
}

# Hold cells are the buffers that hold repair names hold*.
proc report_hold_cells {path} {
  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set out [open $path w]
  puts $out [format "hold cells %d, %.0f um2 of %.0f um2 of cells (%.2f %%)" $count $hold $total [expr {100.0 * $hold / $total}]]
  close $out
  puts [format "hold cells %d, %.0f um2 of %.0f um2 of cells (%.2f %%)" $count $hold $total [expr {100.0 * $hold / $total}]]
}
