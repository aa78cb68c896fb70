# Floorplan check of the placed top; exits with an error on any failure
#
# With CHECK_DAMAGE set to the name of a check, the design is first damaged so
# that this check must fail (used by the check's own test).

source [file join [file dirname [info script]] .. flow top settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master_name RM_IHPSG13_1P_1024x64_c2_bm_bist
set fe_channels_per_slice 192
set channel_min 20.0
set chain_limit 512

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$::block findInst $name]
  }
  return $insts
}

set failures {}
proc result {check ok message} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $message]
  if {!$ok} {
    lappend ::failures $check
  }
}

set slices [instances_of vbf_slice]
set banks [instances_of $bank_master_name]
if {[llength $slices] != 4 || [llength $banks] != 4} {
  error "check: expected 4 slices and 4 banks, found [llength $slices] and [llength $banks]"
}

# test damage
if {[info exists ::env(CHECK_DAMAGE)]} {
  switch $::env(CHECK_DAMAGE) {
    die {
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
    }
    slices {
      set inst [lindex $slices 3]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 30 * $dbu}] $y
    }
    banks {
      [lindex $banks 1] setPlacementStatus PLACED
      [lindex $banks 1] setOrient MX
    }
    channels {
      set inst [lindex $banks 1]
      set east [[[lindex $banks 2] getBBox] xMin]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$east - 10 * $dbu - [[$inst getMaster] getWidth]}] $y
    }
    pins {
      set bterm [$block findBTerm "fe_data\[200\]"]
      set pin [lindex [$bterm getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set shift [expr {[[[lindex $slices 0] getBBox] xMin] - [[[lindex $slices 1] getBBox] xMin]}]
      set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
    }
    utilization {
      set rows [$block getRows]
      foreach row [lrange $rows 0 [expr {[llength $rows] / 3}]] {
        odb::dbRow_destroy $row
      }
    }
    supply {
      [[lindex $banks 0] findITerm VSS!] disconnect
      set box [[lindex $slices 2] getBBox]
      foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
          foreach via [$swire getWires] {
            set x [expr {([$via xMin] + [$via xMax]) / 2}]
            set y [expr {([$via yMin] + [$via yMax]) / 2}]
            if {[$via isVia] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
              odb::dbSBox_destroy $via
            }
          }
        }
      }
    }
    chains {
      set bterm [$block findBTerm "scan_out\[35\]"]
      $bterm disconnect
      $bterm connect [$block findNet "scan_in\[35\]"]
    }
    default {
      error "check: no damage for $::env(CHECK_DAMAGE)"
    }
  }
}

# die
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [$die dx]
set die_h [$die dy]
result die [expr {$die_w == 2 * $die_h && $die_w % 480 == 0 && $die_h % 3780 == 0}] \
  [format "%.2f x %.2f um" [um $die_w] [um $die_h]]

# slices
set ok 1
set notes {}
set previous ""
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    set ok 0
    lappend notes "[$inst getName] is [$inst getOrient]"
  }
  if {abs([um [expr {[$box yMin] - [$die yMin]}]] - $core_margin_y) > 0.005} {
    set ok 0
    lappend notes "[$inst getName] is [um [expr {[$box yMin] - [$die yMin]}]] um off the south edge"
  }
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    lappend notes [format "gap %.2f" $gap]
    if {$gap > $slice_gap_max || $gap < $channel_min} {
      set ok 0
    }
  }
  set previous $inst
}
result slices $ok [join $notes ", "]

# banks
# Pins face south when the bank's signal pins lie below its centre.
set ok 1
set notes {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    set ok 0
    lappend notes "[$inst getName] is [$inst getOrient]"
  }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      incr pins
    }
  }
  if {$pins == 0 || $pin_y / $pins >= $centre_y} {
    set ok 0
    lappend notes "[$inst getName] pins do not face south"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 5.0} {
    set ok 0
    lappend notes "[$inst getName] is off the north edge"
  }
}

# The first two banks by name form the west pair and the last two the east pair.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set west_edge [expr {max([[[lindex $banks 0] getBBox] xMax], [[[lindex $banks 1] getBBox] xMax])}]
set east_edge [expr {min([[[lindex $banks 2] getBBox] xMin], [[[lindex $banks 3] getBBox] xMin])}]
foreach inst $banks side {west west east east} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($side eq "west") != ($centre < $die_centre)} {
    set ok 0
    lappend notes "[$inst getName] is not on the $side side"
  }
}
result banks $ok [expr {$notes eq "" ? "4 banks R0 against the north edge" : [join $notes ", "]}]

# channels
# The host-link gap between the bank pairs and the band between the banks and
# the slices must both stay open.
set slice_top 0
foreach inst $slices {
  set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
set bank_bottom [$die yMax]
foreach inst $banks {
  set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
}
set overlaps 0
set all [concat $slices $banks]
foreach a $all {
  foreach b $all {
    set p [$a getBBox]
    set q [$b getBBox]
    if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
set gap [um [expr {$east_edge - $west_edge}]]
set band [um [expr {$bank_bottom - $slice_top}]]
result channels [expr {$gap >= $channel_min && $band >= $channel_min && $overlaps == 0}] \
  [format "gap between bank pairs %.2f um, band under the banks %.2f um, %d overlaps" $gap $band $overlaps]

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return $box
}
proc edge_of {box} {
  set die [$::block getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set ok 1
set notes {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    set ok 0
    lappend notes "$name unplaced"
    continue
  }
  set box [pin_box $name]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr checked
  if {[regexp {^fe_data\[(\d+)\]$} $name -> bit] || [regexp {^fe_strobe\[(\d+)\]$} $name -> strobe]} {
    set slice [expr {[info exists strobe] ? $strobe : $bit / $fe_channels_per_slice}]
    unset -nocomplain strobe bit
    set span [[lindex $slices $slice] getBBox]
    if {$edge ne "south" || $x < [$span xMin] || $x > [$span xMax]} {
      set ok 0
      lappend notes "$name $edge outside [[lindex $slices $slice] getName]"
    }
  } elseif {[string match seq_* $name]} {
    if {$edge ne "west"} {
      set ok 0
      lappend notes "$name $edge"
    }
  } elseif {[regexp {^(host_|core_clk|host_clk|core_rst_n|host_rst_n)} $name]} {
    if {$edge ne "north" || $x < $west_edge || $x > $east_edge} {
      set ok 0
      lappend notes "$name $edge outside the gap"
    }
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    if {$edge ne "north"} {
      set ok 0
      lappend notes "$name $edge"
    }
  } else {
    set ok 0
    lappend notes "$name has no rule"
  }
}
result pins $ok [expr {$notes eq "" ? "$checked ports on their edges" : [join [lrange $notes 0 5] ", "]}]

# utilization
set um2 [expr {double($dbu) * $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $um2}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $um2}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f %% of %.0f um2 of rows, window %.0f to %.0f %%" $utilization $row_area $utilization_low $utilization_high]

# supply pins
# Every supply pin of a macro must be on a net of its kind, and the grid must
# drop vias onto each macro: from Metal4 on the banks' pins, from TopMetal1
# on the slices' pins.
array set pin_layer [list vbf_slice TopMetal1 $bank_master_name Metal4]
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias [list [$net getName] [[$via getBottomLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set ok 1
set notes {}
foreach inst [concat $slices $banks] {
  set box [$inst getBBox]
  set layer $pin_layer([[$inst getMaster] getName])
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      set ok 0
      lappend notes "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      continue
    }
    set count 0
    foreach via $vias {
      lassign $via name bottom x y
      if {$name eq [$net getName] && $bottom eq $layer && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      set ok 0
      lappend notes "[$inst getName]/[[$iterm getMTerm] getName] has no via from $layer"
    }
  }
}
result supply $ok [expr {$notes eq "" ? "every macro supply pin on the grid" : [join $notes ", "]}]

# scan chains
# Each chain is traced back from its scan_out port through buffers, scan
# flops and slices to a scan_in port. Chains 0 to 31 pass straight through
# one slice (chain j of slice k on port 8k+j), the others hold the top's flops.
set ok 1
set notes {}
for {set port 0} {$port < 42} {incr port} {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set length 0
  set through {}
  set reached ""
  while {$net ne "NULL" && $length <= $chain_limit} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set reached [$bterm getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_buf} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "vbf_slice" && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]} {
      lappend through "[$inst getName]/$bit"
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } else {
      break
    }
  }
  if {$port < 32} {
    set expected "[[lindex $slices [expr {$port / 8}]] getName]/[expr {$port % 8}]"
    set good [expr {$through eq [list $expected] && $length == 0}]
  } else {
    set good [expr {[llength $through] == 0 && $length > 0 && $length <= $chain_limit}]
  }
  if {$reached ne "scan_in\[$port\]" || !$good} {
    set ok 0
    lappend notes "chain $port: $length flops and slices {$through} from '$reached'"
  } elseif {$port >= 32} {
    lappend notes $length
  }
}
result chains $ok "32 through the slices, top lengths [join $notes {, }]"

if {[llength $failures] > 0} {
  error "check: failed [join $failures {, }]"
}
