# Spare-cell clusters after global placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl

set record_base [file rootname $::env(SPARE_RECORD)]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# placed logic
proc physical_only {master_name} {
  return [regexp {fill|decap|antenna|tap} $master_name]
}
set cell_file [open ${record_base}_cells.txt w]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $cell_file [format "%.3f %.3f %.4f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  incr logic_cells
}

# Port buffers come at the clock-tree stage, beside their pins, so the pins
# count as logic too.
set skipped_ports {}
if {[info exists ::env(SPARE_SKIP_PORTS)]} {
  set skipped_ports $::env(SPARE_SKIP_PORTS)
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set skip 0
  foreach pattern $skipped_ports {
    set skip [expr {$skip || [string match $pattern [$bterm getName]]}]
  }
  if {$skip} {
    continue
  }
  set box [$bterm getBBox]
  puts $cell_file [format "%.3f %.3f 1.0" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $cell_file

# The top's trunk repeaters go into the strip above the slices once the
# tree is built, so no cluster is put there.
set zone_file [open ${record_base}_avoid.txt w]
if {[info exists ::env(SPARE_TRUNK_BLOCK)]} {
  set strip_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_TRUNK_BLOCK)} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set die [$block getDieArea]
  puts $zone_file [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {$strip_bottom / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$strip_bottom / double($dbu) + $::env(SPARE_TRUNK_CLEAR)}]]
}
close $zone_file

set count_limit {}
if {[info exists ::env(SPARE_CLUSTERS)]} {
  set count_limit [list --clusters $::env(SPARE_CLUSTERS)]
}
exec python3 $::env(SPARE_SITES) --cells ${record_base}_cells.txt --avoid ${record_base}_avoid.txt \
  --reach $::env(SPARE_REACH) {*}$count_limit --out ${record_base}_sites.txt >@ stdout

# cluster mix
# Two a21oi: an a21oi or an a21o (a21oi and inverter) made a third of the
# cells of the last functional ECO.
set mix {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1
  a21oi_0 sg13g2_a21oi_1 a21oi_1 sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf4 sg13g2_buf_4
}
set flop_master sg13g2_dfrbpq_1
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# clock branches that may take a spare flop, with their registers' places
set branches {}
foreach gate_name $::env(SPARE_CLOCK_GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "spares: clock gate $gate_name not found"
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set places {}
  foreach term [$gclk getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
      lappend places [[$term getInst] getLocation]
    }
  }
  if {$places eq {}} {
    error "spares: clock gate $gate_name drives no register"
  }
  lappend branches $gclk $places
}

proc nearest_branch {x y} {
  set best ""
  set best_distance 0
  foreach {net places} $::branches {
    foreach place $places {
      lassign $place px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# Gate inputs, the flop's D and its reset are tied low, a tie cell to
# every tie_fanout inputs; outputs stay open.
proc add_spare {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {($x / $::site_width) * $::site_width}] [expr {($y / $::row_height) * $::row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

set sites {}
set site_file [open ${record_base}_sites.txt]
while {[gets $site_file line] >= 0} {
  lappend sites $line
}
close $site_file

set spares {}
set index 0
foreach site $sites {
  lassign $site sx sy
  set cluster [format c%02d $index]
  set x0 [expr {round(($sx - 12.0) * $dbu)}]
  set y0 [expr {round($sy * $dbu)}]
  set x $x0
  set inputs {}
  set members {}
  set count 0
  foreach {role master_name} $mix {
    set inst [add_spare spare_${cluster}_$role $master_name $x [expr {$y0 + ($count % 2) * $row_height}]]
    if {$count % 2} {
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr count
    lappend members $inst
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  if {$index % $::env(SPARE_FLOP_EVERY) == 0} {
    set flop [add_spare spare_${cluster}_flop $flop_master $x0 [expr {$y0 - $row_height}]]
    lappend members $flop
    lappend inputs [$flop findITerm D] [$flop findITerm RESET_B]
    set clock_net [nearest_branch {*}[$flop getLocation]]
    [$flop findITerm CLK] connect $clock_net
    puts "spares: spare_${cluster}_flop on the branch of [$clock_net getName]"
  }
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set tie_inst [odb::dbInst_create $block $tie_master spare_${cluster}_tie$tie]
    $tie_inst setLocation [expr {(($x0 - ($tie + 1) * 2 * $site_width) / $site_width) * $site_width}] \
      [expr {(($y0 + ($tie % 2) * $row_height) / $row_height) * $row_height}]
    $tie_inst setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block spare_${cluster}_low$tie]
    [$tie_inst findITerm L_LO] connect $tie_net
    foreach term [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $term connect $tie_net
    }
    lappend members $tie_inst
  }
  lappend spares $cluster $members
  incr index
}
global_connect
puts "spares: [llength $sites] clusters over $logic_cells logic cells"

# Legalized once with the rest, then fixed, so that neither later
# placement nor repair moves or changes a spare.
detailed_placement
check_placement -verbose

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set record [open $::env(SPARE_RECORD) w]
puts $record "instance\tmaster\tcluster\tx\ty\torient\tpins"
foreach {cluster members} $spares {
  foreach inst $members {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set pins {}
    foreach term [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
      if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$term getNet]
      set pin [[$term getMTerm] getName]
      if {$net eq "NULL"} {
        lappend pins $pin=-
      } elseif {$pin eq "CLK"} {
        lappend pins $pin=@clock
      } else {
        lappend pins $pin=[$net getName]
      }
    }
    lassign [$inst getLocation] x y
    puts $record [join [list [$inst getName] [[$inst getMaster] getName] $cluster $x $y [dict get $def_orient [$inst getOrient]] [join $pins ,]] \t]
  }
}
close $record
foreach {cluster members} $spares {
  foreach inst $members {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

write_db $::env(STAGE_OUTPUT)
