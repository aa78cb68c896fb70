# Scan stitching by location: 8 chains on core_clk and 2 on host_clk, after the first global placement

set stage_input $::env(RESULTS_DIR)/5_gpl.odb
source $::env(FLOW_DIR)/load.tcl

set max_chain_length 512
array set chain_ports {
  core_clk {32 33 34 35 36 37 38 39}
  host_clk {40 41}
}

# The clock root of a net is found by walking back through clock gates (by
# their CLK pin) and buffers or inverters to a clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A synchronizer's first stage takes a constant or another clock's register,
# or has the name that the RTL gives it.
proc first_stage {inst root} {
  if {[info exists ::env(SYNC_FIRST_STAGE)] && [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match *tie* [[$driver getMaster] getName]]} {
      return 1
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root [$clock_pin getNet]] ne $root} {
      return 1
    }
  }
  return 0
}

proc location {inst} {
  return [[$inst getBBox] xMin]
}

# scan flops by clock
array set flops {core_clk {} host_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
}

# chains
# Flops are cut into strips by x, each strip is one chain, and each chain
# runs up and down the strip in 40 um bands, so neighbours are close. Within
# a strip the flops of one clock gate are stitched together before the next
# gate's, because the gated branches of the tree end a few hundred ps apart
# at the fast corner and every hop between them would need hold buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc order_strip {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [expr {int([microns [$box yMin]] / 40.0)}]
    set x [microns [$box xMin]]
    lappend keyed [list [clock_domain $inst] $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 [lsort -real -index 2 [lsort -integer -index 1 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The RTL ties scan_out low, either through a port buffer, which then takes
# the chain's end as its input, or from a tie cell, which is removed once the
# port is on a net of its own.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        return
      }
    }
  }
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set iterms [$old getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match *tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# slice chains
# Chain j of slice k runs from scan_in[8k+j] to scan_out[8k+j] of the top.
foreach name [instances_of vbf_slice] k {0 1 2 3} {
  set inst [$block findInst $name]
  for {set j 0} {$j < 8} {incr j} {
    set port [expr {8 * $k + $j}]
    set scan_in [$inst findITerm "scan_in\[$j\]"]
    set in_net [port_net "scan_in\[$port\]"]
    if {[$scan_in getNet] ne $in_net} {
      $scan_in disconnect
      $scan_in connect $in_net
    }
    set scan_out [$inst findITerm "scan_out\[$j\]"]
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "${name}_scan_out_$j"]
      $scan_out connect $out_net
    }
    drive_port "scan_out\[$port\]" $out_net
  }
}

foreach root {core_clk host_clk} {
  set ports $chain_ports($root)
  set count [llength $ports]
  set sorted [lsort -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $flops($root)]
  set total [llength $sorted]
  if {$total == 0} {
    error "stitch: no scan flops on $root"
  }
  if {$total > $count * $max_chain_length} {
    error "stitch: $total flops on $root do not fit $count chains of $max_chain_length"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [order_strip [lrange $sorted $first $last]]

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    for {set i $end} {$i >= 0} {incr i -1} {
      if {![first_stage [lindex $members $i] $root]} {
        break
      }
    }
    if {$i < 0} {
      error "stitch: chain $chain of $root holds only synchronizer stages"
    }
    if {$i != $end} {
      set tail [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $tail
    }

    set port [lindex $ports $chain]
    set net [port_net "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    drive_port "scan_out\[$port\]" $net
    puts "stitch: chain $port on $root, [llength $members] flops"
  }
}

# The test ports must reach every scan enable.
foreach inst [concat $flops(core_clk) $flops(host_clk)] {
  if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
    error "stitch: [$inst getName] is left out of the chains"
  }
}

write_db $::env(RESULTS_DIR)/6_stitch.odb
