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
      if {[free_net [cell_pin_net $inst A]] && [free_net [cell_pin_net $inst X]]} {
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
          if {[is_inverter $load] && [free_cell $load] && [free_net [cell_pin_net $load Y]]} {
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
  foreach net [concat [list $merged] $outputs] {
    foreach iterm [load_iterms $net] {
      if {[[$iterm getInst] getName] ni $removed} {
        lappend pins [pin_name $iterm]
        incr loads
      }
    }
  }
  list $merged $outputs [pin_name $driver] $pins $loads $removed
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
    set after [get_property [get_lib_pins */[$master getName]/$output] drive_resistance]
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
