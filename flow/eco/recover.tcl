# Area recovery of the kit-update ECO: repair buffers, inverter pairs and oversized cells

# clock trees
# Every cell from the clock ports to the register, bank and slice clock pins,
# traced forward; a clock gate is followed from its clock pin alone.
proc clock_tree {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match *lgcp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
      } elseif {[$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          dict set cells [$inst getName] [[$inst getMaster] getName]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells [dict keys $nets]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# Combinational cones from the given nets back to the registers, macros and
# ports that feed them (direction in) or on to those they feed (out). The
# cells and nets go into the arrays named.
proc mark_cone {nets direction cells_name nets_name} {
  upvar 1 $cells_name cells $nets_name marked
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[info exists marked($name)]} {
      continue
    }
    set marked($name) 1
    if {$direction eq "in"} {
      set driver [net_driver $net]
      if {$driver eq "" || [stops_cone [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      set cells([$inst getName]) 1
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [set next [signal_net $iterm]] ne ""} {
          lappend queue $next
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [stops_cone [$iterm getInst]]} {
          continue
        }
        set inst [$iterm getInst]
        set cells([$inst getName]) 1
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [set next [signal_net $output]] ne ""} {
            lappend queue $next
          }
        }
      }
    }
  }
}

# protected cells and nets
# The clock trees, the cones into and out of the bank pins, the cones between
# the ports or slice pins and their registers, tie cells, and the cells that
# carry the names of port and fanout buffers. Their names go into
# ::recovery_cells and ::recovery_nets.
proc recovery_protect {clock_ports} {
  global recovery_cells recovery_nets
  array unset recovery_cells
  array unset recovery_nets
  set block [ord::get_db_block]

  lassign [clock_tree $clock_ports] tree_cells tree_nets
  foreach name [dict keys $tree_cells] {
    set recovery_cells($name) clock
  }
  foreach name $tree_nets {
    set recovery_nets($name) clock
  }

  foreach {group direction} {bank in bank out boundary in boundary out} {
    set $group.$direction {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set group [expr {[$master getName] eq $::env(BANK_MASTER) ? "bank" : "boundary"}]
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq "" || [info exists recovery_nets([$net getName])]} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend $group.in $net
      } else {
        lappend $group.out $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists recovery_nets([$net getName])]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend boundary.out $net
    } else {
      lappend boundary.in $net
    }
  }
  foreach group {bank boundary} {
    foreach direction {in out} {
      array unset cone_cells
      array unset cone_nets
      mark_cone [set $group.$direction] $direction cone_cells cone_nets
      foreach name [array names cone_cells] {
        if {![info exists recovery_cells($name)]} {
          set recovery_cells($name) $group
        }
      }
      foreach name [array names cone_nets] {
        if {![info exists recovery_nets($name)]} {
          set recovery_nets($name) $group
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists recovery_cells($name)]} {
      continue
    }
    if {[regexp {^(fanout|input|output|fe_)} $name]} {
      set recovery_cells($name) name
    } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set recovery_cells($name) tie
    } elseif {[$inst isDoNotTouch]} {
      set recovery_cells($name) kept
    }
  }
}

# candidates
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc free_cell {inst} {
  expr {![info exists ::recovery_cells([$inst getName])] && ![$inst isDoNotTouch]}
}

proc free_net {net} {
  expr {$net ne "" && ![info exists ::recovery_nets([$net getName])] && [llength [$net getBTerms]] == 0
    && ![$net isDoNotTouch] && [net_driver $net] ne ""}
}

proc cell_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  signal_net $iterm
}

proc load_iterms {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }
}

# The loads that a change moves to another net must be free to move.
proc free_loads {net} {
  foreach iterm [load_iterms $net] {
    if {![free_cell [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_[0-9]+$} [[$inst getMaster] getName]
}

# Smaller sizes of a combinational cell's master that the updated kit allows,
# smallest first.
proc smaller_masters {master} {
  if {[$master isSequential] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size]
      || [regexp {^sg13g2_(tie|antenna|fill|decap|lgcp|slgcp|sighold|dl|ebufn|einvn)} $base]} {
    return {}
  }
  set smaller {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${base}_(\[0-9\]+)\$" [$other getName] -> other_size] && $other_size < $size
          && [$other getName] ni $::env(BANNED_CELLS) && ![dont_use_master [$other getName]]
          && [$other getWidth] < [$master getWidth]} {
        lappend smaller [list $other_size [$other getName]]
      }
    }
  }
  lmap entry [lsort -integer -index 0 $smaller] { lindex $entry 1 }
}

proc dont_use_master {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every candidate as {class kind cells masters area}: kind buffer removes one
# buffer, pair the first inverter of cells and the inverters that it alone
# drives, second one inverter whose loads go to the input of the inverter
# before it, resize the cell to each of masters in turn.
proc recovery_candidates {excluded} {
  set block [ord::get_db_block]
  set names [lsort [lmap inst [$block getInsts] { $inst getName }]]
  set candidates {}
  foreach name $names {
    if {$name in $excluded} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || ![free_cell $inst]} {
      continue
    }
    if {[regexp {^sg13g2_buf_[0-9]+$} $master_name]} {
      if {[free_net [cell_pin_net $inst A]] && [free_net [cell_pin_net $inst X]] && [free_loads [cell_pin_net $inst X]]} {
        set class [expr {[string match load_slew* $name] ? "load and slew buffers" : "repair buffers"}]
        lappend candidates [list $class buffer [list $name] {} [master_area $master]]
      }
    } elseif {[is_inverter $inst]} {
      set input [cell_pin_net $inst A]
      set output [cell_pin_net $inst Y]
      if {[free_net $input] && [free_net $output]} {
        set loads [load_iterms $output]
        set seconds {}
        set others 0
        foreach iterm $loads {
          set load [$iterm getInst]
          if {[is_inverter $load] && [free_cell $load] && [free_net [cell_pin_net $load Y]]
              && [free_loads [cell_pin_net $load Y]]} {
            lappend seconds [$load getName]
          } else {
            incr others
          }
        }
        if {[llength $seconds] > 0 && $others == 0} {
          set area [master_area $master]
          foreach second $seconds {
            set area [expr {$area + [master_area [[$block findInst $second] getMaster]]}]
          }
          lappend candidates [list "inverter pairs" pair [concat [list $name] $seconds] {} $area]
        } else {
          foreach second $seconds {
            lappend candidates [list "inverter pairs" second [list $name $second] {} \
              [master_area [[$block findInst $second] getMaster]]]
          }
        }
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {$name in $excluded || [$master getType] ne "CORE" || ![free_cell $inst]} {
      continue
    }
    set smaller [smaller_masters $master]
    if {[llength $smaller] > 0} {
      set area [expr {[master_area $master] - [master_area [[ord::get_db] findMaster [lindex $smaller 0]]]}]
      lappend candidates [list "oversized cells" resize [list $name] $smaller $area]
    }
  }
  return $candidates
}

# pins that judge a candidate
# The driver of the net that the change merges (its output and inputs) and
# every load that the merged net will have, or for a resize the cell's own
# pins and loads.
proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc candidate_layout {candidate} {
  lassign $candidate class kind cells
  set block [ord::get_db_block]
  set first [$block findInst [lindex $cells 0]]
  set removed {}
  switch $kind {
    buffer {
      set merged [cell_pin_net $first A]
      set outputs [list [cell_pin_net $first X]]
      set removed $cells
    }
    pair {
      set merged [cell_pin_net $first A]
      set outputs [lmap name [lrange $cells 1 end] { cell_pin_net [$block findInst $name] Y }]
      lappend outputs [cell_pin_net $first Y]
      set removed $cells
    }
    second {
      set merged [cell_pin_net $first A]
      set outputs [list [cell_pin_net [$block findInst [lindex $cells 1]] Y]]
      set removed [lrange $cells 1 end]
    }
    resize {
      set merged [cell_pin_net $first [lindex [lmap iterm [$first getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        [$iterm getMTerm] getName
      }] 0]]
      set outputs {}
    }
  }
  set driver [net_driver $merged]
  set driver_inst [$driver getInst]
  set pins {}
  foreach iterm [$driver_inst getITerms] {
    if {[signal_net $iterm] ne "" && [[$iterm getMTerm] getIoType] in {INPUT OUTPUT}} {
      lappend pins [pin_name $iterm]
    }
  }
  set loads 0
  set next {}
  foreach net [concat [list $merged] $outputs] {
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[$inst getName] ni $removed} {
        lappend pins [pin_name $iterm]
        incr loads
        if {![stops_cone $inst]} {
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [signal_net $output] ne ""} {
              lappend next [pin_name $output]
            }
          }
        }
      }
    }
  }
  list $merged $outputs [pin_name $driver] $pins $loads $removed [lsort -unique $next]
}

# timing at the pins, worst over the scenes
proc worst_pin_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Capacitance of a net in pF, at the first scene's late side.
proc net_load {net} {
  expr {1e12 * [sta::Net_capacitance [get_nets [$net getName]] [lindex [sta::scenes] 0] max]}
}

proc drive_resistance {pin} {
  get_property [get_property [get_pins $pin] liberty_port] drive_resistance
}

# Estimated loss of time at the driver: its drive resistance into the load
# that the merged net gains, in ns (kOhm times pF).
proc estimated_delay {layout candidate} {
  lassign $layout merged outputs driver
  lassign $candidate class kind cells masters
  set block [ord::get_db_block]
  if {$kind eq "resize"} {
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    set output [lindex [split $driver /] end]
    set before [drive_resistance $driver]
    set after [get_property [lindex [get_lib_pins */[$master getName]/$output] 0] drive_resistance]
    return [expr {max(0.0, ($after - $before) * [net_load $merged])}]
  }
  set gained 0.0
  foreach net $outputs {
    set gained [expr {$gained + [net_load $net]}]
  }
  set first_input [expr {$kind eq "second" ? [lindex $cells 1] : [lindex $cells 0]}]
  if {$kind ne "second"} {
    set gained [expr {$gained - [get_property [get_property [get_pins [lindex $cells 0]/A] liberty_port] capacitance]}]
  }
  expr {max(0.0, [drive_resistance $driver] * $gained)}
}

proc merged_load_estimate {layout} {
  lassign $layout merged outputs
  set total [net_load $merged]
  foreach net $outputs {
    set total [expr {$total + [net_load $net]}]
  }
  return $total
}

# changes
# Buffers go through remove_buffers, by name alone: without a name it strips
# every buffer of the design, clock trees included.
proc apply_candidate {candidate} {
  lassign $candidate class kind cells masters
  set block [ord::get_db_block]
  switch $kind {
    buffer {
      if {[llength $cells] != 1 || [$block findInst [lindex $cells 0]] eq "NULL"} {
        error "recovery: no buffer to remove in $cells"
      }
      remove_buffers [lindex $cells 0]
    }
    pair - second {
      set first [$block findInst [lindex $cells 0]]
      set input [cell_pin_net $first A]
      foreach name [lrange $cells 1 end] {
        set second [$block findInst $name]
        set output [cell_pin_net $second Y]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $second} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $second
        odb::dbNet_destroy $output
      }
      if {$kind eq "pair"} {
        set output [cell_pin_net $first Y]
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
      }
    }
    resize {
      replace_cell [lindex $cells 0] [lindex $masters 0]
    }
  }
}

# Whether the tool made the change: remove_buffers leaves a buffer that it
# takes for a port's or a constrained one.
proc candidate_applied {candidate removed} {
  lassign $candidate class kind cells masters
  set block [ord::get_db_block]
  if {$kind eq "resize"} {
    return [expr {[[[$block findInst [lindex $cells 0]] getMaster] getName] eq [lindex $masters 0]}]
  }
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# recovery step
# Each candidate is taken in a fixed order: first a check on the figures
# before the change, then the change itself, timed, and kept or taken back.
# The nets that a change merges are estimated, the rest keep their extracted
# wires. Setup must keep the guard plus the flow's offset to sign-off at
# every pin of the change; hold must keep its guard or lose nothing.
proc recovery_settings {} {
  foreach name {SETUP_GUARD SETUP_OFFSET HOLD_GUARD MAX_SLEW MAX_LOAD MAX_FANOUT} {
    set ::recovery([string tolower $name]) $::env(RECOVERY_$name)
  }
  set ::recovery(setup_floor) [expr {$::recovery(setup_guard) + $::recovery(setup_offset)}]
}

proc read_exclusions {file} {
  set names {}
  if {$file eq ""} {
    return $names
  }
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $in
  return $names
}

# Structure of a candidate as listed, or the reason it no longer holds.
proc candidate_stands {candidate} {
  lassign $candidate class kind cells masters
  set block [ord::get_db_block]
  foreach name $cells {
    if {[$block findInst $name] eq "NULL"} {
      return gone
    }
  }
  if {$kind eq "pair"} {
    set first [$block findInst [lindex $cells 0]]
    set loads [lsort [lmap iterm [load_iterms [cell_pin_net $first Y]] { [$iterm getInst] getName }]]
    if {$loads ne [lsort [lrange $cells 1 end]]} {
      return changed
    }
  } elseif {$kind eq "second"} {
    set first [$block findInst [lindex $cells 0]]
    set second [$block findInst [lindex $cells 1]]
    if {[cell_pin_net $first Y] ne [cell_pin_net $second A]} {
      return changed
    }
  }
  return ""
}

# Figures of a candidate's pins, before or after the change.
# The slew is also read at the outputs of the loads, since a weak load
# passes a slower input on.
proc change_figures {layout} {
  lassign $layout merged outputs driver pins loads removed next
  set present [lmap pin $pins {
    if {[llength [get_pins -quiet $pin]] == 0} continue
    set pin
  }]
  set next_present [lmap pin $next {
    if {[llength [get_pins -quiet $pin]] == 0} continue
    set pin
  }]
  list [worst_pin_slack $present max] [worst_pin_slack $present min] \
    [worst_pin_slew [concat $present $next_present]] $present [concat $present $next_present]
}

proc try_candidate {candidate} {
  lassign $candidate class kind cells masters
  set layout [candidate_layout $candidate]
  lassign $layout merged outputs driver pins loads removed
  if {$loads > $::recovery(max_fanout)} {
    return fanout
  }
  lassign [change_figures $layout] setup_before hold_before
  set estimate [estimated_delay $layout $candidate]
  if {$setup_before - $estimate < $::recovery(setup_floor)} {
    return setup
  }
  if {$kind ne "resize" && [merged_load_estimate $layout] > $::recovery(max_load)} {
    return load
  }

  change_begin
  apply_candidate $candidate
  if {![candidate_applied $candidate $removed]} {
    change_undo
    return refused
  }
  set merged_now [get_nets -quiet -of_objects [get_pins $driver]]
  lassign [change_figures $layout] setup hold slew present slew_pins
  set load [expr {$merged_now eq "" ? 0.0 : 1e12 * [sta::Net_capacitance $merged_now [lindex [sta::scenes] 0] max]}]
  set reason ""
  if {$setup < $::recovery(setup_floor)} {
    set reason setup
  } elseif {$hold < $::recovery(hold_guard) && $hold < $hold_before - 0.001} {
    set reason hold
  } elseif {$slew > $::recovery(max_slew)} {
    set reason slew
  } elseif {$load > $::recovery(max_load)} {
    set reason load
  }
  if {$reason eq ""} {
    change_keep
    lappend ::recovery_changes [list $class $kind $cells [lindex $masters 0] $present $setup $hold $hold_before $slew_pins \
      $driver]
  } else {
    change_undo
  }
  return $reason
}

# The candidates are judged inside a change that is taken back as a whole,
# extraction included, and the accepted ones are then made again in the
# same order. The repairs that follow thus see the estimates that they saw
# before the recovery, not ones shaped by its extraction rules.
proc recover_area {clock_ports excluded_file rules} {
  recovery_settings
  set ::recovery_changes {}
  set ::recovery_results {}
  set block [ord::get_db_block]
  set excluded [read_exclusions $excluded_file]

  recovery_protect $clock_ports
  set touched {}
  foreach name [lsort [array names ::recovery_cells]] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touched $inst
    }
  }
  foreach name [lsort [array names ::recovery_nets]] {
    set net [$block findNet $name]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend touched $net
    }
  }
  set ::recovery_area_before [design_cell_area]

  change_begin
  extract_parasitics -for_timing -ext_model_file $rules
  set candidates [recovery_candidates $excluded]
  set order {"repair buffers" "load and slew buffers" "inverter pairs" "oversized cells"}
  set sorted {}
  foreach class $order {
    foreach candidate $candidates {
      if {[lindex $candidate 0] eq $class} {
        lappend sorted $candidate
      }
    }
  }
  foreach candidate $sorted {
    lassign $candidate class kind cells masters area
    set reason [candidate_stands $candidate]
    if {$reason eq "" && $kind eq "resize"} {
      set reason size
      set original [[[$block findInst [lindex $cells 0]] getMaster] getName]
      foreach master $masters {
        set reason [try_candidate [list $class $kind $cells [list $master] $area]]
        if {$reason eq ""} {
          set area [expr {[master_area [[ord::get_db] findMaster $original]] - [master_area [[ord::get_db] findMaster $master]]}]
          break
        }
      }
    } elseif {$reason eq ""} {
      set reason [try_candidate $candidate]
    }
    lappend ::recovery_results [list $class $kind [lindex $cells 0] [expr {$reason eq "" ? "accepted" : $reason}] \
      [expr {$reason eq "" ? $area : 0.0}]]
  }

  change_undo

  # slew on global routes
  # The repairs that follow judge slew on global-route estimates, which read
  # more wire capacitance than the extraction. The kept changes are made
  # again and estimated that way, and those that would leave a slew over the
  # limit there, or whose net the repair of slew and load would buffer
  # again, are dropped, for up to three rounds.
  for {set round 1} {1} {incr round} {
    change_begin
    foreach change $::recovery_changes {
      lassign $change class kind cells master
      apply_candidate [list $class $kind $cells [list $master]]
    }
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    set failing [lsort -unique [concat [changes_over_slew] [changes_repaired_again]]]
    if {[llength $failing] == 0 || $round == 3} {
      change_keep
      break
    }
    change_undo
    drop_changes $failing "repaired on global routes"
  }

  foreach object $touched {
    $object setDoNotTouch 0
  }
  set ::recovery_area_after [design_cell_area]
  puts [format "recovery: %d of %d candidates accepted, %.1f um2 freed" [llength $::recovery_changes] \
    [llength $sorted] [expr {$::recovery_area_before - $::recovery_area_after}]]
}

proc changes_over_slew {} {
  set failing {}
  foreach change $::recovery_changes {
    set pins [lmap pin [lindex $change 8] {
      if {[llength [get_pins -quiet $pin]] == 0} continue
      set pin
    }]
    if {[worst_pin_slew $pins] > $::recovery(max_slew)} {
      lappend failing [lindex $change 2 0]
    }
  }
  return $failing
}

# Changes whose merged net repair_design buffers again, found in a trial
# that is taken back. A driver that it only resizes costs less than the
# change saves.
proc changes_repaired_again {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  change_begin
  repair_design
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      set net [cell_pin_net $inst A]
      if {$net ne "" && [set driver [net_driver $net]] ne ""} {
        dict set repaired [pin_name $driver] 1
      }
    }
  }
  change_undo
  set failing {}
  foreach change $::recovery_changes {
    if {[dict exists $repaired [lindex $change 9]]} {
      lappend failing [lindex $change 2 0]
    }
  }
  return $failing
}

proc drop_changes {names reason} {
  set ::recovery_changes [lmap change $::recovery_changes {
    if {[lindex $change 2 0] in $names} continue
    set change
  }]
  set ::recovery_results [lmap result $::recovery_results {
    if {[lindex $result 2] in $names && [lindex $result 3] eq "accepted"} {
      lset result 3 $reason
      lset result 4 0.0
    }
    set result
  }]
}

# recovery report
# Worst slack of report_checks over a set of paths, in ns, or none.
proc paths_slack {args} {
  set text ""
  sta::with_output_to_variable text { report_checks {*}$args -format slack_only -digits 3 }
  set worst ""
  foreach {- slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : $worst}
}

# Guard-band figures on the extracted wires of the final route: setup and
# hold at every pin of a kept change, hold into the bank pins at each
# corner, and the paths across the level's boundary. Changes whose pins miss
# a guard go to failed, for the exclusion list of the next run.
proc recovery_report {file failed boundary} {
  set out [open $file w]
  puts $out "Area recovery of [[ord::get_db_block] getName], kit-update ECO"
  puts $out ""
  puts $out [format "setup guard %.2f ns at slow plus the flow's offset to sign-off of %.2f ns, hold guard %.2f ns," \
    $::recovery(setup_guard) $::recovery(setup_offset) $::recovery(hold_guard)]
  puts $out [format "slew limit %.2f ns, load limit %.2f pF, fanout limit %d" \
    $::recovery(max_slew) $::recovery(max_load) $::recovery(max_fanout)]
  puts $out ""

  puts $out [format "%-24s %10s %9s %10s  %s" class considered accepted "freed um2" "rejected, by reason"]
  set classes {"repair buffers" "load and slew buffers" "inverter pairs" "oversized cells"}
  set total_freed 0.0
  foreach class $classes {
    set considered 0
    set accepted 0
    set freed 0.0
    set reasons [dict create]
    foreach result $::recovery_results {
      lassign $result result_class kind name verdict area
      if {$result_class ne $class} {
        continue
      }
      incr considered
      if {$verdict eq "accepted"} {
        incr accepted
        set freed [expr {$freed + $area}]
      } else {
        dict incr reasons $verdict
      }
    }
    set text [join [lmap reason [lsort [dict keys $reasons]] { string cat $reason " " [dict get $reasons $reason] }] ", "]
    puts $out [format "%-24s %10d %9d %10.1f  %s" $class $considered $accepted $freed [expr {$text eq "" ? "none" : $text}]]
    set total_freed [expr {$total_freed + $freed}]
  }
  puts $out [format "%-24s %10d %9d %10.1f" total [llength $::recovery_results] [llength $::recovery_changes] $total_freed]
  puts $out ""
  puts $out [format "cell area before the recovery %.1f um2, after it %.1f um2, final %.1f um2" \
    $::recovery_area_before $::recovery_area_after [design_cell_area]]
  puts $out ""

  # kept changes on the final wires
  set worst_setup 1e9
  set worst_hold 1e9
  set failures {}
  foreach change $::recovery_changes {
    lassign $change class kind cells master pins - - hold_before
    set present [lmap pin $pins {
      if {[llength [get_pins -quiet $pin]] == 0} continue
      set pin
    }]
    set setup [worst_pin_slack $present max]
    set hold [worst_pin_slack $present min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < $::recovery(setup_floor) || $hold < min($::recovery(hold_guard), $hold_before) - 0.005} {
      lappend failures [lindex $cells 0]
    }
  }
  puts $out "on the extracted wires after the final route"
  if {[llength $::recovery_changes] > 0} {
    puts $out [format "  worst setup slack through changed nets  %7.3f ns (sign-off estimate %.3f ns)" \
      $worst_setup [expr {$worst_setup - $::recovery(setup_offset)}]]
    puts $out [format "  worst hold slack through changed nets   %7.3f ns" $worst_hold]
  }
  puts $out [format "  changes that miss a guard               %7d" [llength $failures]]

  set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)" *]
  set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
  foreach corner {slow fast} {
    puts $out [format "  hold into the bank pins, %-4s           %7s ns" $corner \
      [paths_slack -path_delay min -to $bank_inputs -scenes $corner]]
  }
  dict for {title paths} $boundary {
    foreach {corner delay check} {slow max setup fast min hold} {
      puts $out [format "  %-28s %-5s %-4s  %7s ns" $title $check $corner \
        [paths_slack -path_delay $delay {*}$paths -scenes $corner]]
    }
  }
  close $out

  set out [open $failed w]
  foreach name [lsort $failures] {
    puts $out $name
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
