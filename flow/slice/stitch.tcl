# Scan stitching by location after the first global placement

set stage_input $::env(RESULTS_DIR)/5_gpl.odb
source $::env(FLOW_DIR)/load.tcl

set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# clock domains
# A flop's domain is the clock port that its CLK pin reaches back through
# buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
      set input [$inst findITerm [expr {[regexp {gcp} $master] ? "CLK" : "A"}]]
      set net [$input getNet]
      if {$net eq "NULL"} {
        return ""
      }
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
  lappend flops $inst
}
if {[dict size $domains] != 1} {
  error "stitch: one clock domain expected, found [dict keys $domains]"
}

set flop_count [llength $flops]
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
  error "stitch: $flop_count flops need chains of $per_chain, over $chain_limit"
}

# order
# The flops are cut into vertical stripes of equal count, one a chain, west
# to east. Each stripe runs south along its west half and back north along
# its east half, so that both ends lie near the north pins.
proc centre_x {inst} {
  lassign [$inst getLocation] x y
  return [expr {$x + [[$inst getMaster] getWidth] / 2}]
}
proc centre_y {inst} {
  lassign [$inst getLocation] x y
  return [expr {$y + [[$inst getMaster] getHeight] / 2}]
}
proc by_x {a b} {
  expr {[centre_x $a] - [centre_x $b]}
}
proc by_y {a b} {
  expr {[centre_y $a] - [centre_y $b]}
}

set flops [lsort -command by_x $flops]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {($index * $flop_count) / $chain_count}]
  set last [expr {(($index + 1) * $flop_count) / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set west [lreverse [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]]
  set east [lsort -command by_y [lrange $stripe $half end]]
  lappend chains [concat $west $east]
}

# A chain must not end on a synchronizer's first stage, so such a flop at the
# end changes places with the one before it.
set first_stage_pattern $::env(SYNC_FIRST_STAGE)
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  if {[string match $first_stage_pattern [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    lset chains $index $chain
  }
}

# wiring
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findNet "scan_in\[$index\]"]
  set scan_out [$block findNet "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch: no nets for scan_in\[$index\] and scan_out\[$index\]"
  }

  set previous $scan_in
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low through a port buffer, which now takes the
  # chain's last flop instead.
  set port_buffer ""
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![regexp {^sg13g2_buf} [[$port_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$index\] has no port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "stitch: chain $index has [llength $chain] flops"
}

write_db $::env(RESULTS_DIR)/6_stitch.odb
