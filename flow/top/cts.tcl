# Top clock trees, timing repair behind them and antenna diodes at the slice edges

set stage_input $::env(RESULTS_DIR)/7_dpl.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/figures.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Every port gets a buffer beside its pin. test_mode is constant under case
# analysis, which the port buffering leaves out, so it gets its own.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net test_mode -buffer_cell $::env(PORT_BUFFER) \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# front-end buffers
# Each fe_ buffer goes into the band row straight above its port, which lies
# straight below the slice pin that it drives, so both of its nets are a few
# microns long. Legalization then only spreads neighbours along the row.
set band_y [[$block getCoreArea] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] == $band_y} {
    odb::dbBlockage_destroy $blockage
  }
}
set fe_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match fe_* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: port [$bterm getName] drives [llength $loads] pins, expected its buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  if {[[$buffer getMaster] getName] ne $::env(PORT_BUFFER)} {
    error "cts: port [$bterm getName] drives [[$buffer getMaster] getName], expected $::env(PORT_BUFFER)"
  }
  set pin_box [$bterm getBBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set site [expr {round(0.48 * $dbu)}]
  set x [expr {(($centre - [[$buffer getMaster] getWidth] / 2) / $site) * $site}]
  $buffer setLocation $x $band_y
  $buffer setPlacementStatus PLACED
  incr fe_buffers
}
puts "cts: $fe_buffers fe_ port buffers in the band row"
detailed_placement

# The port buffers and the nets between them and their ports are kept as
# they are. Repair would otherwise remove some of them and drive a port
# straight from its new slew buffers, which leaves the port without a buffer.
# An input that placement's repair had already buffered (core_rst_n) keeps
# that buffer; one that drives anything else gets a buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set cells [$net getITerms]
  set lone [expr {[llength $cells] == 1 ? [[lindex $cells 0] getInst] : ""}]
  if {$lone eq "" || ![string match sg13g2_buf_* [[$lone getMaster] getName]]} {
    if {[$bterm getIoType] ne "INPUT"} {
      error "cts: output [$bterm getName] is not driven by a lone buffer"
    }
    set name "port_buffer_$port_buffers"
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $name -net_name ${name}_net]
    set lone [$block findInst [get_full_name $buffer]]
  }
  $lone setDoNotTouch 1
  $net setDoNotTouch 1
  incr port_buffers
}
detailed_placement
puts "cts: $port_buffers port buffers kept"
if {[info exists ::env(BAND_SPARE_PITCH)]} {
  source $::env(FLOW_DIR)/../spares/band.tcl
}

# root gates
# The six root gates are moved to the rows under the core_clk pin, so that
# the ungated trunk ahead of them is a few microns long.
set clock_pin [$block findBTerm core_clk]
set pin_box [$clock_pin getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - 2 * round(3.78 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ROOT_GATE_CELL)} {
    lappend gates $inst
  }
}
if {[llength $gates] != 6} {
  error "cts: expected 6 root gates, found [llength $gates]"
}
set offset [expr {-3 * round(6.0 * $dbu)}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setLocation [expr {$entry_x + $offset}] $entry_y
  $gate setPlacementStatus PLACED
  incr offset [expr {round(6.0 * $dbu)}]
}
detailed_placement

# bank branch
# The bank clock pins are given a latency that is the lead negated, and the
# tree builder turns it into an early branch off the accumulator gate. The
# slices need nothing of the kind: the builder reads their internal latency
# from the abstract and delivers their pins early by that much.
set bank_pins [get_pins -of_objects [get_cells -hierarchical *u_bank] -filter "name == A_CLK"]
puts "cts: [llength $bank_pins] bank clock pins"
set_clock_latency -$::env(BANK_LEAD) $bank_pins

# Each bank pin gets a buffer of its own in the rows under the bank, kept
# through the tree build, so that the wire into the pin is short and its slew
# is known before the branch is balanced.
foreach pin $bank_pins {
  set bank [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$bank findITerm A_CLK] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[microns [[$bank getBBox] yMin]] - $bank_halo - 2.0}]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins [list $pin] \
    -location [list $x $y] -buffer_name bank_clock_buffer -net_name bank_clock]
  set_dont_touch $buffer
}
detailed_placement

# trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_slew $::env(CTS_MAX_SLEW) \
  -no_gate_clones -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew

set ::clock_tree_built 1

# trunk repeaters
# The trunk runs along the strip above the slices, and some of its nets
# reach a buffer 1 to 1.3 mm from their driver on Metal5. Such a wire's
# resistance, not its driver, sets the slew at the far end, which came to
# 0.238 ns at sign-off's slow corner against the 0.2 ns limit, while the
# builder's estimate saw 0.15 ns. A wider routing rule on those nets did not
# lower their extracted resistance. Each group of sinks that lies more than
# TRUNK_REACH microns from its driver, on one side of it, gets a repeater
# halfway along, so that neither wire is much longer than the reach. Slice
# clock pins are left to the builder's balance; the bank pins' own buffers
# count as sinks, since the wire into a far one broke the limit as well.
set repeaters 0
set reach [expr {round($::env(TRUNK_REACH) * $dbu)}]
# A layout whose root gates stand far apart along the trunk counts them as
# sinks too (TRUNK_GATES).
set trunk_sinks {sg13g2_buf_*}
if {[info exists ::env(TRUNK_GATES)]} {
  lappend trunk_sinks sg13g2_slgcp_*
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  array unset far
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set sink [$term getInst]
    set counted 0
    foreach pattern $trunk_sinks {
      set counted [expr {$counted || [string match $pattern [[$sink getMaster] getName]]}]
    }
    if {[[$sink getMaster] isBlock] || !$counted} {
      continue
    }
    lassign [$sink getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far([expr {$x < $dx ? "west" : "east"}]) $term
    }
  }
  foreach side [lsort [array names far]] {
    set pins {}
    set sx 0
    set sy 0
    foreach term $far($side) {
      lassign [[$term getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    set kept {}
    foreach term $far($side) {
      if {[[$term getInst] isDoNotTouch]} {
        [$term getInst] setDoNotTouch 0
        lappend kept [$term getInst]
      }
    }
    set n [llength $far($side)]
    set x [microns [expr {($dx + $sx / $n) / 2}]]
    set y [microns [expr {($dy + $sy / $n) / 2}]]
    set buffer [insert_buffer -buffer_cell $::env(TRUNK_REPEATER) -load_pins $pins -location [list $x $y] \
      -buffer_name trunk_repeater -net_name trunk_repeater_net]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    foreach sink $kept {
      $sink setDoNotTouch 1
    }
    puts [format "cts: repeater %s on %s for %d sinks to the %s, at %.0f %.0f" [$inst getName] [$net getName] $n $side $x $y]
    incr repeaters
  }
}
puts "cts: $repeaters trunk repeaters"
detailed_placement
estimate_parasitics -placement

# bank clock slew
# The bank's hold grows with its clock slew, so each bank pin's driver is
# sized up while the slew at the slow corner is over the aim.
foreach pin $bank_pins {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  foreach size {4 8 16} {
    if {[clock_slew $pin slow] <= $::env(BANK_CLOCK_SLEW)} {
      break
    }
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> now] || $now >= $size} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
  }
}
detailed_placement
report_clock_figures $::env(REPORTS_DIR)/8_clock_tree.rpt

# reset branch
# Placement's repair buffers the synchronized reset as one tree for the
# top's four thousand reset pins, and the slice pins hang at its leaves,
# twenty stages and 5.7 ns from the synchronizer at the farthest slice. The
# slice pins are taken off that tree onto a branch of their own from its
# root: a buffer beside the root's driver, one in the middle of the strip
# above the slices, and a repeater straight above each slice pin. Repair
# rebuilds a buffered tree as a whole and moved a branch that it could touch,
# or the branch's input on the root net, back to the leaves, so the branch
# and the root net are kept as built. Stages of the old tree that are left
# without a load are removed.
proc buffer_source {iterm} {
  # the net that feeds the buffer stages ahead of a pin
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] \
          || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc branch_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set site [expr {round(0.48 * $::dbu)}]
  $inst setLocation [expr {($x / $site) * $site}] $y
  $inst setPlacementStatus PLACED
  lappend ::branch_objects $inst $output
  return $output
}
set reset_pins {}
set reset_root ""
foreach slice [lsort [instances_of vbf_slice]] {
  set pin [[$block findInst $slice] findITerm $::env(RESET_BRANCH_PIN)]
  set root [buffer_source $pin]
  if {$reset_root ne "" && $root ne $reset_root} {
    error "cts: $slice/$::env(RESET_BRANCH_PIN) comes from [$root getName], the others from [$reset_root getName]"
  }
  set reset_root $root
  lappend reset_pins $pin
}
if {[llength $reset_pins] != 4} {
  error "cts: expected 4 slice reset pins, found [llength $reset_pins]"
}
set top_edge_max 0
foreach slice [instances_of vbf_slice] {
  set top_edge_max [expr {max($top_edge_max, [[[$block findInst $slice] getBBox] yMax])}]
}
set strip_y [expr {$top_edge_max + round(($slice_halo + 4 * 3.78) * $dbu)}]
set xs {}
foreach pin $reset_pins {
  set box [$pin getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set xs [lsort -integer $xs]
set branch_objects {}
set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set root_driver ""
foreach term [$reset_root getITerms] {
  if {[$term isOutputSignal]} {
    set root_driver [$term getInst]
  }
}
lassign [$root_driver getLocation] root_x root_y
set riser [branch_buffer reset_branch_root $::env(RESET_BRANCH_REPEATER) $reset_root $root_x $root_y]
set spine [branch_buffer reset_branch $::env(RESET_BRANCH_BUFFER) $riser $centre $strip_y]
set left [list]
set index 0
foreach pin $reset_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set tap [branch_buffer reset_branch_$index $::env(RESET_BRANCH_REPEATER) $spine $x $strip_y]
  lappend left [$pin getNet]
  $pin disconnect
  $pin connect $tap
  incr index
}
foreach object [concat $branch_objects [list $reset_root]] {
  $object setDoNotTouch 1
}
global_connect
set left [lsort -unique $left]
set removed 0
while {[llength $left] > 0} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || $net eq $reset_root
      || [$driver isDoNotTouch] || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {[lsearch -exact $left $input] < 0} {
    lappend left $input
  }
}
puts "cts: slice reset pins on a branch from [$reset_root getName], $removed stages removed"
detailed_placement

# timing behind the tree
# The constraints are read again so that the port budgets count from the
# registers' mean arrival, then setup and hold are repaired at both corners.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# antenna diodes
# The slice abstract has no antenna values, so the checker cannot see the
# gates behind its pins. A diode goes into the first row above each north
# input of a slice, and beside every cell input that a slice output drives.
# The fe_ inputs get none: their net at the top is the short drop from the
# port buffer straight below the pin.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set row_y [expr {round(($slice_halo + 0.5) * $dbu)}]
set diodes 0
proc add_diode {net x y} {
  set name "antenna_diode_$::diodes"
  set inst [odb::dbInst_create $::block $::diode_master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
foreach slice [instances_of vbf_slice] {
  set inst [$block findInst $slice]
  set top_edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      if {[$box yMax] < $top_edge} {
        continue
      }
      add_diode $net [$box xMin] [expr {$top_edge + $row_y}]
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "cts: $diodes antenna diodes"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_figures $::env(REPORTS_DIR)/8_clock_after_repair.rpt
report_hold_cells $::env(REPORTS_DIR)/8_hold_cells.rpt
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/8_cts.odb
