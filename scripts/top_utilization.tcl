# Standard-cell utilization of a placed top: cell area over the area of the rows left to cells

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $um2}]
}

set cell_area 0.0
set cells 0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
    incr flops
  }
}
if {$row_area <= 0} {
  error "utilization: the design has no rows"
}

set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $um2}]
set utilization [expr {100.0 * $cell_area / $row_area}]
set lines [list \
  [format "die_area_um2       %12.0f" $die_area] \
  [format "macro_area_um2     %12.0f" $macro_area] \
  [format "row_area_um2       %12.0f" $row_area] \
  [format "cells              %12d" $cells] \
  [format "flops              %12d" $flops] \
  [format "cell_area_um2      %12.0f" $cell_area] \
  [format "utilization_pct    %12.1f" $utilization]]
puts [join $lines \n]
if {[info exists ::env(UTIL_REPORT)]} {
  set out [open $::env(UTIL_REPORT) w]
  puts $out [join $lines \n]
  close $out
}
