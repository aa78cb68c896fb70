# Procedures of the kit-update ECO, shared by the slice and the top

proc master_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc banned_report {file counts} {
  set out [open $file w]
  set total 0
  foreach cell $::env(BANNED_CELLS) {
    set count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    puts $out [format "%-24s %6d" $cell $count]
    incr total $count
  }
  puts $out [format "%-24s %6d" total $total]
  close $out
  return $total
}

proc cell_summary {file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set out [open $file w]
  puts $out [format "cells      %d" $cells]
  puts $out [format "cell area  %.1f um2" $area]
  close $out
}

# Master, place and orientation of every instance, and the pins of every signal net.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# like-for-like swaps
# Each instance of a key of swaps takes the master of its value, in place. A
# kept cell (a port buffer) is swapped too, and stays kept.
proc swap_masters {swaps} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $swaps $name]} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster [dict get $swaps $name]]
      $inst setDoNotTouch $kept
      incr swapped
    }
  }
  return $swapped
}

# a221oi split
# Y = !(A1 A2 + B1 B2 + C1) is rebuilt as an a22oi on A1 A2 B1 B2, whose
# output goes to B_N of a nor2b with C1 on A: !(C1 + !aoi) = !C1 aoi. The
# frozen name and both new names go to file, three lines a split.
proc split_a221oi {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set split_master_and [$db findMaster sg13g2_a22oi_1]
  set split_master_nor [$db findMaster sg13g2_nor2b_1]
  set split_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set pins [dict create]
    foreach pin {A1 A2 B1 B2 C1 Y} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set middle [odb::dbNet_create $block ${name}_aoi_y]
    set gate_and [odb::dbInst_create $block $split_master_and ${name}_aoi]
    set gate_nor [odb::dbInst_create $block $split_master_nor ${name}_nor]
    foreach gate [list $gate_and $gate_nor] {
      $gate setLocation {*}$location
      $gate setPlacementStatus PLACED
    }
    foreach pin {A1 A2 B1 B2} {
      [$gate_and findITerm $pin] connect [dict get $pins $pin]
    }
    [$gate_and findITerm Y] connect $middle
    [$gate_nor findITerm A] connect [dict get $pins C1]
    [$gate_nor findITerm B_N] connect $middle
    [$gate_nor findITerm Y] connect [dict get $pins Y]
    lappend split_names $name ${name}_aoi ${name}_nor
  }
  set out [open $file w]
  puts $out [join $split_names \n]
  close $out
  return [expr {[llength $split_names] / 3}]
}

# Legalization that moves only new and resized cells: every cell whose
# master is as frozen goes back to its frozen place, should a repair have
# moved it, and is locked while the new and resized cells are legalized.
proc legalize_changed {frozen_instances} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen_instances $name]} {
      continue
    }
    lassign [dict get $frozen_instances $name] master location orient
    if {$master eq [[$inst getMaster] getName]} {
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again
# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires; the rest keep theirs. Returns the number of
# changed cells and of nets to route.
proc unroute_changed {frozen_instances frozen_nets} {
  set block [ord::get_db_block]
  set changed_instances {}
  dict for {name state} [instance_state] {
    if {![dict exists $frozen_instances $name] || [dict get $frozen_instances $name] ne $state} {
      lappend changed_instances $name
    }
  }
  set rerouted {}
  foreach name $changed_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [llength $changed_instances] [dict size $rerouted]]
}

# Detailed route of the nets without wires, and one round of antenna repair
# whose diodes are legalized like the other new cells. Returns the router's
# markers and the antenna violations left.
proc route_changed {reports frozen_instances} {
  set route_args [list -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    legalize_changed $frozen_instances
    global_connect
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  }
  set file [open $reports/eco_route_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return [list $markers $antennas]
}
