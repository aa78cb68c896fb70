# Kit-update ECO of the routed top: banned cells out, repair under the new RC, incremental route

set stage_input $::env(ECO_INPUT)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(SLICE_FLOW_DIR)/clock_report.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/recover.tcl
source tools/pnr_hooks.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ECO slice abstract
# The database holds the frozen slice's abstract. A LEF whose library name is
# already taken is skipped, so the ECO slice's LEF is read from a copy under
# a name of its own, and the four slices take its master.
set frozen_slice_boxes {}
foreach box [[[$block findInst [lindex [instances_of vbf_slice] 0]] getMaster] getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend frozen_slice_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
file copy -force $::env(SLICE_LEF) $results/vbf_slice_eco.lef
read_lef $results/vbf_slice_eco.lef
set slice_master [[[ord::get_db] findLib vbf_slice_eco] findMaster vbf_slice]
set slices [instances_of vbf_slice]
foreach name $slices {
  set inst [$block findInst $name]
  $inst swapMaster $slice_master
  if {[[[$inst getMaster] getLib] getName] ne "vbf_slice_eco"} {
    error "eco: $name keeps the frozen slice abstract"
  }
}
puts "eco: [llength $slices] slices on the ECO slice abstract"

# The router's own check passed a top via 0.13 um from a Metal2 shape of the
# ECO slice's edge band, which sign-off's routing and drc checks fail. The
# slice's signal pins are all on Metal4, so the top needs none of the layers
# below inside a slice: they are blocked over each slice for the ECO route.
set slice_blocked {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  foreach layer_name $::env(SLICE_BLOCKED_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend slice_blocked [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# wires into the slices' edge band
# The slice's abstract keeps its real shapes within 3 um of its edges, and
# the frozen top reaches some slice pins with vias inside that band where the
# frozen slice had nothing. The ECO slice may have a wire there: a top via
# 0.18 um from one broke Metal2 spacing at sign-off, though the router's own
# check passed. Every net with a wire or via within the clearance of an
# obstruction of the ECO slice's abstract that the frozen one lacks, on the
# same layer, loses its wires and is routed again against that abstract.
proc unroute_slice_conflicts {slice_names clearance frozen_boxes blocked} {
  set block [ord::get_db_block]
  set margin [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set obstructions {}
  set frozen {}
  foreach name $slice_names {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne "R0"} {
      error "eco: $name is placed [$inst getOrient], expected R0"
    }
    lassign [$inst getLocation] x0 y0
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend obstructions [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
          [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
      }
    }
    foreach box $frozen_boxes {
      lassign $box layer x1 y1 x2 y2
      lappend frozen [list $layer [expr {$x1 + $x0}] [expr {$y1 + $y0}] [expr {$x2 + $x0}] [expr {$y2 + $y0}]]
    }
  }
  set outlines {}
  foreach name $slice_names {
    set box [[$block findInst $name] getBBox]
    lappend outlines [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set shape [odb::dbShape]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bbox [$wire getBBox]
    set near 0
    foreach outline $outlines {
      lassign $outline x1 y1 x2 y2
      if {[$bbox xMin] < $x2 && [$bbox xMax] > $x1 && [$bbox yMin] < $y2 && [$bbox yMax] > $y1} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    set hit 0
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {!$hit && [$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach box $blocked {
        lassign $box layer x1 y1 x2 y2
        if {$layer in $layers && [$shape xMin] < $x2 && [$shape xMax] > $x1
            && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          set hit 1
        }
      }
      set sx1 [expr {[$shape xMin] - $margin}]
      set sy1 [expr {[$shape yMin] - $margin}]
      set sx2 [expr {[$shape xMax] + $margin}]
      set sy2 [expr {[$shape yMax] + $margin}]
      foreach obstruction $obstructions {
        lassign $obstruction layer x1 y1 x2 y2
        if {$layer ni $layers || $sx1 >= $x2 || $sx2 <= $x1 || $sy1 >= $y2 || $sy2 <= $y1} {
          continue
        }
        # The part of the obstruction within the clearance of the shape is
        # a conflict only where the frozen abstract had no obstruction: the
        # frozen route was clean against that one.
        set ix1 [expr {max($sx1, $x1)}]
        set iy1 [expr {max($sy1, $y1)}]
        set ix2 [expr {min($sx2, $x2)}]
        set iy2 [expr {min($sy2, $y2)}]
        set covered 0
        foreach box $frozen {
          lassign $box flayer fx1 fy1 fx2 fy2
          if {$flayer eq $layer && $fx1 <= $ix1 && $fy1 <= $iy1 && $fx2 >= $ix2 && $fy2 >= $iy2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# frozen state
remove_fillers
set frozen_masters [master_counts]
set banned_before [banned_report $reports/eco_banned_before.rpt $frozen_masters]
cell_summary $reports/eco_cells_before.rpt
report_hold_cells $reports/eco_hold_cells_before.rpt
set frozen_instances [instance_state]
set frozen_nets [net_state]

# The trees hold no banned cell and stay as they are: their cells and nets
# are kept from every repair.
lassign [clock_tree {core_clk host_clk}] tree_cells tree_nets
set tree_banned [dict filter $tree_cells script {name master} { expr {$master in $::env(BANNED_CELLS)} }]
set out [open $reports/eco_clock_tree.rpt w]
puts $out "clock tree cells [dict size $tree_cells], nets [llength $tree_nets], banned cells [dict size $tree_banned]"
foreach master [lsort -unique [dict values $tree_cells]] {
  puts $out [format "  %-20s %5d" $master [llength [dict keys [dict filter $tree_cells value $master]]]]
}
close $out
if {[dict size $tree_banned] > 0} {
  error "eco: the clock trees hold [dict size $tree_banned] banned cells"
}
set tree_state [dict create]
foreach name [dict keys $tree_cells] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  dict set tree_state $name [dict get $frozen_instances $name]
}
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 1
}

# global routes of the frozen layout, for the estimates and the incremental route
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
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
set swapped [swap_masters $swaps]
puts "eco: $swapped cells swapped"

# a221oi split
set splits [split_a221oi $results/split_instances.txt]
puts "eco: $splits a221oi cells split"
global_connect

# broadcast pins on shorter chains
# The frozen top's global route already takes each slice's scan_en pin to the
# earliest stage of its chain within reach, so this moves a pin only where
# the frozen chain has changed since.
source $::env(FLOW_DIR)/shortcut.tcl
shorten_pin_chains $::env(SHORTCUT_PINS) $::env(SHORTCUT_REACH) $::env(ANTENNA_DIODE)

# area recovery on the frozen wires
# Every net but the split and moved ones still has its routed wires, so the
# recovery is judged on their extraction with the updated rules.
recover_area {core_clk host_clk} $::env(RECOVERY_EXCLUDED) $::env(PLATFORM_DIR)/rcx_patterns.rules

# setup, slew and capacitance under the new RC
# Hold waits for the extracted wires: on global routes the accumulator's
# branch of the tree reads later than it comes out, and hold repair there
# pads paths that need nothing.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_swapped
repair_design
# Setup repair changes cells on failing paths alone. Its sizing of every
# cell for slack and area would give back the recovered area.
repair_setup_failing $::env(SETUP_MARGIN)

# legalize and route again
legalize_changed $frozen_instances
check_placement -verbose
global_connect
lassign [unroute_changed $frozen_instances $frozen_nets] changed rerouted
puts "eco: $changed cells changed or moved, $rerouted nets to route again"
set crossing [unroute_slice_conflicts $slices $::env(SLICE_CLEARANCE) $frozen_slice_boxes $slice_blocked]
puts "eco: $crossing more nets inside a slice below Metal4 or by the ECO slice's new edge shapes, to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports eco_grt
set_thread_count $::env(ROUTE_THREADS)
lassign [route_changed $reports $frozen_instances] markers antennas
puts "eco: first route, $markers router markers, $antennas antenna violations"

# hold on extracted wires
# Any pad that the fe_ inputs need lands on the nets between the port
# buffers and the slice pins, since the port buffers and their port nets are
# kept as they are.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $reports eco_routed
set routed_instances [instance_state]
set routed_nets [net_state]
global_route -start_incremental
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
legalize_changed $frozen_instances
check_placement -verbose
global_connect
lassign [unroute_changed $routed_instances $routed_nets] changed rerouted
puts "eco: hold repair, $changed cells changed or moved, $rerouted nets to route again"
global_route -end_incremental
lassign [route_changed $reports $frozen_instances] markers antennas

detailed_route -check_only -output_drc $reports/eco_route_check.rpt
set file [open $reports/eco_route_check.rpt]
set checked [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]
puts "eco: $markers router markers, $checked on the check, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $checked > 0 || $antennas > 0 || $faults > 0} {
  write_db $results/eco_failed.odb
  error "eco: the routed top is not clean"
}

# The trees must come out as frozen.
foreach name [dict keys $tree_state] {
  set inst [$block findInst $name]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$state ne [dict get $tree_state $name]} {
    error "eco: clock tree cell $name changed: [dict get $tree_state $name] -> $state"
  }
  $inst setDoNotTouch 0
}
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 0
}

# fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set eco_masters [master_counts]
set banned_after [banned_report $reports/eco_banned_after.rpt $eco_masters]
cell_summary $reports/eco_cells_after.rpt
report_hold_cells $reports/eco_hold_cells_after.rpt
if {$banned_after > 0} {
  error "eco: $banned_after banned cells are left"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on the updated extraction rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_figures $reports/final_clock.rpt
report_stage_timing $reports final
report_checks -through [get_pins u_slice0/scan_en] -path_delay max -fields {slew capacitance fanout} \
  -digits 3 > $reports/final_scan_en.rpt
report_checks -to [get_pins u_slice*/fe_*] -path_delay min -scene fast -group_path_count 5 \
  -digits 3 > $reports/final_fe_hold.rpt
report_design_area > $reports/final_area.rpt
write_spef $results/final.spef
set slice_inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
set slice_inputs [lmap pin $slice_inputs {
  if {[string match */core_clk [get_full_name $pin]]} continue
  set pin
}]
set slice_outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
recovery_report $reports/recovery.rpt $reports/recovery_failed.txt [dict create \
  "top's share into the slices" [list -to $slice_inputs] \
  "top's share from the slices" [list -from $slice_outputs]]
puts "eco: banned cells $banned_before before, $banned_after after"
