# Kit-update ECO of the routed slice: banned cells out, repair under the new RC, incremental route

set stage_input $::env(ECO_INPUT)
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]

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

# frozen state
remove_fillers
set frozen_masters [master_counts]
set banned_before [banned_report $reports/eco_banned_before.rpt $frozen_masters]
cell_summary $reports/eco_cells_before.rpt
report_hold_buffers $reports/eco_hold_buffers_before.rpt
set frozen_instances [instance_state]
set frozen_nets [net_state]

# global routes of the frozen layout, for the estimates and the incremental route
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $reports eco_frozen

global_route -start_incremental

# like-for-like swaps
# The delay cells have no allowed twin; they become buffers, and hold repair
# pads whatever delay they gave.
set swaps {
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    incr swapped
  }
}
puts "eco: $swapped cells swapped"

# a221oi split
# Y = !(A1 A2 + B1 B2 + C1) is rebuilt as an a22oi on A1 A2 B1 B2, whose
# output goes to B_N of a nor2b with C1 on A: !(C1 + !aoi) = !C1 aoi.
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
set out [open $results/split_instances.txt w]
puts $out [join $split_names \n]
close $out
puts "eco: [expr {[llength $split_names] / 3}] a221oi cells split"
global_connect

# repair under the new RC
# The split nets get their global routes before the estimate.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_swapped
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_hold

# Only new and resized cells move: the rest are locked while the new ones
# are legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen_instances $name]} {
    continue
  }
  if {[lindex [dict get $frozen_instances $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets to route again
# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires; the rest keep theirs.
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
puts "eco: [llength $changed_instances] cells changed or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_grt

# route
detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
set file [open $reports/eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $results/eco_failed.odb
  error "eco: the routed slice is not clean"
}

# fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set eco_masters [master_counts]
set banned_after [banned_report $reports/eco_banned_after.rpt $eco_masters]
cell_summary $reports/eco_cells_after.rpt
report_hold_buffers $reports/eco_hold_buffers_after.rpt
if {$banned_after > 0} {
  error "eco: $banned_after banned cells are left"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on the updated extraction rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_bank_clock $reports/final_clock.rpt
report_stage_timing $reports final
report_design_area > $reports/final_area.rpt
puts "eco: banned cells $banned_before before, $banned_after after"
