# Slice pins moved onto shorter chains

# The repair builds long chains of inverters and buffers on broadcast nets,
# and the last stages of a chain drive little more than a slice pin. The
# slices take their clock early, so those stages cost a slice pin more than
# any top register. A pin is moved to the earliest net of its chain that
# carries its polarity and whose driver lies within reach microns of it,
# with the antenna diode beside it; the stages it leaves keep their other
# loads.
proc chain_source {pin reach} {
  set block [ord::get_db_block]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set limit [expr {round($reach * $::dbu)}]
  set net [$pin getNet]
  set best $net
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set upstream [lindex [$input getITerms] 0]
    foreach iterm [$input getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set upstream $iterm
      }
    }
    set source_box [[$upstream getInst] getBBox]
    set distance [expr {abs([$source_box xMin] - $pin_x) + abs([$source_box yMin] - $pin_y)}]
    if {$distance > $limit} {
      break
    }
    set net $input
    if {!$inverted} {
      set best $net
    }
  }
  return $best
}

proc shorten_pin_chains {pin_names reach diode_master} {
  set block [ord::get_db_block]
  foreach name $pin_names {
    lassign [split $name /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set old_net [$pin getNet]
    set new_net [chain_source $pin $reach]
    if {$new_net eq $old_net} {
      continue
    }
    set box [$pin getBBox]
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_master} {
        lassign [$inst getLocation] x y
        if {abs($x - [$box xMin]) < round(10 * $::dbu)} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
    }
    $pin disconnect
    $pin connect $new_net
    puts "shortcut: $name moved from [$old_net getName] to [$new_net getName]"
  }
}
