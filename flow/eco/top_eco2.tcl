# Functional ECO of the routed top: the changed registers' cones copied in from the patched synthesis

set stage_input $::env(ECO_INPUT)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(SLICE_FLOW_DIR)/clock_report.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/recover.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the cone, as the cone script writes it
set cone_registers {}
set cone_boundaries [dict create]
set cone_cells {}
proc cone_register {register pin net} {
  lappend ::cone_registers [list $register $pin $net]
}
proc cone_boundary {net entry} {
  dict set ::cone_boundaries $net $entry
}
proc cone_cell {name master pins} {
  lappend ::cone_cells [list $name $master $pins]
}
source $::env(CONE_FILE)

# start state
set start_instances [instance_state]
set start_nets [net_state]
set start_masters [master_counts]
cell_summary $reports/eco2_cells_before.rpt
lassign [clock_tree {core_clk host_clk}] tree_cells tree_nets
foreach name [dict keys $tree_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 1
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $reports eco2_start

# Every record line is a cell or register with what happened to it and why,
# in the form that the except list and the run record take.
set record {}
proc note {name change reason} {
  lappend ::record [list $name $change $reason]
}

# boundary nets
# The cone ends on nets that the routed database already holds: register
# pins by register name, and nets of the same function found by the cone
# script's simulation, by their routed names.
proc boundary_net {entry} {
  set block [ord::get_db_block]
  switch [dict get $entry kind] {
    register {
      set inst [$block findInst [dict get $entry instance]]
      if {$inst eq "NULL"} {
        error "eco2: register [dict get $entry instance] is not in the database"
      }
      set net [[$inst findITerm [dict get $entry pin]] getNet]
    }
    net {
      set net [$block findNet [dict get $entry name]]
    }
    port {
      set net [[$block findBTerm [dict get $entry name]] getNet]
    }
    macro {
      set net [[[$block findInst [dict get $entry instance]] findITerm [dict get $entry pin]] getNet]
    }
    default {
      error "eco2: a cone boundary of kind [dict get $entry kind] is not handled"
    }
  }
  if {$net eq "NULL"} {
    error "eco2: no net for the cone boundary $entry"
  }
  return $net
}

# cone cells and nets
set nets [dict create]
dict for {name entry} $cone_boundaries {
  dict set nets $name [boundary_net $entry]
}
set db [ord::get_db]
set new_cells {}
set index 0
foreach cell $cone_cells {
  foreach {pin name} [lindex $cell 2] {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block eco2_net_[dict size $nets]]
    }
  }
}
foreach cell $cone_cells {
  lassign $cell synth_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco2: no master $master_name in the updated kit"
  }
  set inst [odb::dbInst_create $block $master eco2_cell_$index]
  incr index
  foreach {pin name} $pins {
    [$inst findITerm $pin] connect [dict get $nets $name]
  }
  lappend new_cells $inst
  note [$inst getName] added "cell of the new cone, $master_name for $synth_name of the patched synthesis"
}

# the changed registers take the new cones
set old_cone_roots {}
foreach root $cone_registers {
  lassign $root register pin root_net
  set iterm [[$block findInst $register] findITerm $pin]
  lappend old_cone_roots [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $root_net]
  note [string map {{$_DFFE_PP_} {} {$_DFF_P_} {}} $register] changed "register whose next-state function the patch changes"
}

# dead gates
# Only the old cones are swept, from their roots back: a gate of an old cone
# that no longer drives anything goes, with its net.
set removed 0
set queue $old_cone_roots
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [dict exists $tree_cells [$inst getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  note [$inst getName] removed "[$master getName] of the old cone, which drives nothing after the patch"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend queue {*}$inputs
}
puts "eco2: [llength $new_cells] cells added, $removed removed"

# The cone script keeps its taps within the fanout limit; a tapped net
# that still exceeds it stops the stage.
dict for {name net} $nets {
  if {![dict exists $cone_boundaries $name]} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$loads > $::env(MAX_FANOUT)} {
    error "eco2: tapped net [$net getName] has $loads loads, over the limit of $::env(MAX_FANOUT)"
  }
}

# placement beside the loads
# Each new cell starts at the mean of the pins that it connects to, new
# cells taken in as they get a place. The fill is taken out around those
# points, and every other cell is locked while the new ones are legalized.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set pass 0} {$pass < 10 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $peer] >= 0 && ![dict exists $placed [$peer getName]]} {
          continue
        }
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  error "eco2: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no connected pin to go beside"
}

set half_width [expr {round($::env(FILL_WINDOW_X) * $dbu)}]
set half_height [expr {round($::env(FILL_WINDOW_Y) * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name point} $placed {
    lassign $point x y
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width
        && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      note [$inst getName] removed "fill taken out beside the new cells"
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco2: $fill_removed fill cells taken out"
global_connect
legalize_changed $start_instances
check_placement -verbose

# route the new and changed nets
global_route -start_incremental
lassign [unroute_changed $start_instances $start_nets] changed rerouted
puts "eco2: $changed cells new or changed, $rerouted nets to route"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
lassign [route_changed $reports $start_instances] markers antennas
puts "eco2: first route, $markers router markers, $antennas antenna violations"

# timing of the patched paths on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $reports eco2_routed
set patched_pins [get_pins -of_objects [get_cells [lmap inst $new_cells { $inst getName }]]]
report_checks -through $patched_pins -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/eco2_patched_setup.rpt
report_checks -through $patched_pins -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/eco2_patched_hold.rpt

detailed_route -check_only -output_drc $reports/eco2_route_check.rpt
set file [open $reports/eco2_route_check.rpt]
set checked [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]
puts "eco2: $markers router markers, $checked on the check, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $checked > 0 || $antennas > 0 || $faults > 0} {
  write_db $results/eco2_failed.odb
  error "eco2: the routed top is not clean"
}

# The trees must come out as they went in.
foreach name [dict keys $tree_cells] {
  set inst [$block findInst $name]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$state ne [dict get $start_instances $name]} {
    error "eco2: clock tree cell $name changed: [dict get $start_instances $name] -> $state"
  }
  $inst setDoNotTouch 0
}
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 0
}

# fill the gaps, under names of their own
filler_placement -prefix ECO2_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# moved and resized start cells, from the final state
dict for {name state} [instance_state] {
  if {![dict exists $start_instances $name]} {
    continue
  }
  lassign [dict get $start_instances $name] master location orient
  if {[lindex $state 0] ne $master} {
    note $name resized "$master to [lindex $state 0] by repair on a patched net"
  } elseif {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
    note $name moved "moved by legalization of the new cells"
  }
}
set out [open $results/eco2_record.txt w]
foreach line $record {
  puts $out [join $line \t]
}
close $out
cell_summary $reports/eco2_cells_after.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $reports final
report_design_area > $reports/final_area.rpt
write_spef $results/final.spef

# guards of the patch on the flow's extraction
set patched_pins [get_pins -of_objects [get_cells [lmap inst $new_cells { $inst getName }]]]
set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set out [open $reports/eco2_guards.rpt w]
foreach corner {slow fast} {
  puts $out "bank_hold_$corner [paths_slack -path_delay min -to $bank_inputs -scenes $corner]"
}
puts $out "patched_setup_slow [paths_slack -path_delay max -through $patched_pins -scenes slow]"
puts $out "patched_hold_fast [paths_slack -path_delay min -through $patched_pins -scenes fast]"
close $out
