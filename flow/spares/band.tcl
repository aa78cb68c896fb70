# Single spares in the gaps of the fe_ band row, each with its tie cell in
# the next gap, about every BAND_SPARE_PITCH microns

set band_y [[$block getCoreArea] yMin]
set band_top [expr {$band_y + round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# free stretches of the band row
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < $band_top && [$box yMax] > $band_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set taken [lsort -integer -index 0 $taken]
set gaps {}
set free_from [[$block getCoreArea] xMin]
foreach stretch $taken {
  lassign $stretch x1 x2
  if {$x1 > $free_from} {
    lappend gaps [list $free_from $x1]
  }
  set free_from [expr {max($free_from, $x2)}]
}
lappend gaps [list $free_from [[$block getCoreArea] xMax]]

proc take_gap {gaps_name after width} {
  upvar $gaps_name gaps
  set index 0
  foreach gap $gaps {
    lassign $gap x1 x2
    set start [expr {(($x1 + $::site_width - 1) / $::site_width) * $::site_width}]
    if {$x1 >= $after && $start + $width <= $x2} {
      lset gaps $index [list [expr {$start + $width}] $x2]
      return $start
    }
    incr index
  }
  return ""
}

set pitch [expr {round($::env(BAND_SPARE_PITCH) * $dbu)}]
set core_x1 [[$block getCoreArea] xMin]
set core_x2 [[$block getCoreArea] xMax]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set band_record [open $::env(RESULTS_DIR)/spares_band.tsv w]
puts $band_record "instance\tmaster\tcluster\tx\ty\torient\tpins"
set index 0
for {set target [expr {$core_x1 + $pitch / 2}]} {$target < $core_x2} {incr target $pitch} {
  set cluster [format b%02d $index]
  lassign [expr {$index % 2 ? {inv_2 Y} : {buf_2 X}}] kind output
  set master [[ord::get_db] findMaster sg13g2_$kind]
  set x [take_gap gaps [expr {$target - $pitch / 4}] [$master getWidth]]
  if {$x eq ""} {
    error "band spares: no gap near [expr {$target / double($dbu)}] um"
  }
  set gate [odb::dbInst_create $block $master spare_${cluster}_[string map {_ ""} $kind]]
  set tie_x [take_gap gaps [expr {$x + [$master getWidth]}] [$tie_master getWidth]]
  if {$tie_x eq ""} {
    error "band spares: no gap for the tie cell of [$gate getName]"
  }
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie0]
  set net [odb::dbNet_create $block spare_${cluster}_low0]
  [$tie findITerm L_LO] connect $net
  [$gate findITerm A] connect $net
  foreach {inst place} [list $gate $x $tie $tie_x] {
    $inst setOrient R0
    $inst setLocation $place $band_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  puts $band_record [join [list [$gate getName] [$master getName] $cluster $x $band_y N "A=[$net getName],$output=-"] \t]
  puts $band_record [join [list [$tie getName] sg13g2_tielo $cluster $tie_x $band_y N "L_LO=[$net getName]"] \t]
  incr index
}
close $band_record
global_connect
puts "cts: $index single spares in the band row"
