# Slew at every pin of the clock trees of one level, for one corner and mode

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# The limit is taken from the constraints as they are read, so that a
# variable or an expression in the SDC gives the same value as in timing.
set ::clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach word $args {
      if {[string is double -strict $word]} {
        if {$::clock_path_limit eq "" || $word < $::clock_path_limit} {
          set ::clock_path_limit $word
        }
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
if {$::clock_path_limit eq ""} {
  puts "RESULT fail: the constraints set no set_max_transition -clock_path"
  exit 1
}

# clock tree pins
# The walk starts at each clock port and goes through buffers, inverters
# and clock gates, down to the clock pins of flops and banks.
set block [ord::get_db_block]
set pins {}
set clock_ports {}
foreach clock_port {core_clk host_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    continue
  }
  lappend clock_ports $clock_port
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|mux2)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
}
set pins [lsort -unique $pins]

# parasitics of this layout
# A SPEF of another layout leaves nets of the tree without parasitics, and
# their slews would come out too small.
if {$::env(CHECK_SPEF) ne ""} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
      lappend unannotated [string trim $line]
    }
  }
  set missing {}
  foreach name [concat $clock_ports $pins] {
    if {$name in $unannotated} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    puts "without parasitics: [lrange $missing 0 9]"
    puts "RESULT fail: [llength $missing] clock drivers have no parasitics in $::env(CHECK_SPEF)"
    exit 1
  }
}

set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $::clock_path_limit} {
    incr over
    if {$over <= 10} {
      puts [format "over the limit: %s %.3f ns" $name $slew]
    }
  }
}
puts [format "%d clock pins, worst slew %.3f ns at %s, limit %.3f ns" [llength $pins] $worst $worst_pin $::clock_path_limit]
puts [format "SLEW %.1f" [expr {$worst * 1000.0}]]
if {$over > 0 || [llength $pins] == 0} {
  puts "RESULT fail: $over clock pins over the limit"
} else {
  puts "RESULT pass"
}
