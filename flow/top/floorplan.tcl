# Top floorplan: the solved 2:1 die, slices along the south edge, banks against the north edge, pins

set stage_input $::env(RESULTS_DIR)/1_synth.v
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl

proc on_grid {value step {mode round}} {
  set steps [tcl::mathfunc::$mode [expr {$value / $step}]]
  return [format %.3f [expr {$steps * $step}]]
}

# slice and bank instances
set slices [instances_of vbf_slice]
set banks [instances_of $::env(BANK_MASTER)]
if {[llength $slices] != 4 || [llength $banks] != 4} {
  error "floorplan: expected 4 slices and 4 banks, found [llength $slices] and [llength $banks]"
}
set slice_master [[ord::get_db] findMaster vbf_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# die and slice outline
# Both come from the joint outline report, which also sizes the slice, so the
# two levels are built to the same figures. The slice abstract must match it.
proc outline_figure {report label} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line "^$label +(\\S+) x (\\S+) um" $text -> width height]} {
    error "floorplan: no '$label' line in $report"
  }
  return [list $width $height]
}
set report $::env(OUTLINE_REPORT)
lassign [outline_figure $report die] die_width die_height
lassign [outline_figure $report "slice outline"] planned_width planned_height
if {abs($slice_width - $planned_width) > 0.005 || abs($slice_height - $planned_height) > 0.005} {
  error [format "floorplan: the slice abstract is %.2f x %.2f um, the outline report gives %.2f x %.2f um" \
    $slice_width $slice_height $planned_width $planned_height]
}
set die_units [expr {round($die_height * $dbu)}]
if {round($die_width * $dbu) != 2 * $die_units || $die_units % round($die_step_y * $dbu) != 0} {
  error "floorplan: die $die_width x $die_height um is not 2:1 on the grid of four rows"
}

set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^sg13g2_dfrbpq?_} [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + $flops * $scan_flop_extra}]

proc row_area {height} {
  global core_margin_x core_margin_y slice_height slice_halo bank_width bank_height bank_halo bank_spacing
  set core_width [expr {2 * $height - 2 * $core_margin_x}]
  set band [expr {$height - 2 * $core_margin_y - $slice_height - $slice_halo}]
  set banks [expr {2 * (2 * $bank_width + $bank_spacing + $bank_halo) * ($bank_height + 3.78 + $bank_halo)}]
  return [expr {$core_width * $band - $banks}]
}

set row_width [expr {4 * $slice_width + 3 * $slice_gap}]
if {$slice_gap > $slice_gap_max || $row_width + 2 * ($core_margin_x + $slice_halo) > $die_width} {
  error "floorplan: four slices with $slice_gap um channels do not fit a die $die_width um wide"
}
set core_llx $core_margin_x
set core_lly $fe_band_bottom
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_llx $core_lly $core_urx $core_ury" -site CoreSite
source $::env(SLICE_FLOW_DIR)/tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um, %.0f um2 of cells with scan, %.0f um2 of rows planned (%.1f%%)" \
  $die_width $die_height $slice_width $slice_height $scan_area [row_area $die_height] \
  [expr {100.0 * $scan_area / [row_area $die_height]}]]

# slices
# The row is centred, and every slice origin sits on the 0.48 um track grid so
# that the slice's fe_ pins line up with the top's own pins below them.
set row_x [expr {($die_width - $row_width) / 2.0}]
set slice_y $core_margin_y
foreach name $slices index {0 1 2 3} {
  set x [on_grid [expr {$row_x + $index * ($slice_width + $slice_gap)}] 0.48]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set band_bottom [expr {$slice_y + $slice_height + $slice_halo}]

# banks
# The bank's pins lie along its south edge at R0, which faces the logic band.
set bank_y [expr {$core_lly + [on_grid [expr {$core_ury - $bank_height - $core_lly}] 3.78 floor]}]
if {$bank_y - $bank_halo - $band_bottom < $bank_band_rows * 3.78} {
  error "floorplan: the band under the banks is [expr {$bank_y - $bank_halo - $band_bottom}] um tall"
}
set west_inner [on_grid [expr {$core_llx + $bank_width + $bank_spacing}] 0.48 ceil]
set east_outer [on_grid [expr {$core_urx - $bank_width}] 0.48 floor]
set east_inner [on_grid [expr {$east_outer - $bank_spacing - $bank_width}] 0.48 floor]
foreach name $banks x [list $core_llx $west_inner $east_inner $east_outer] {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set gap_west [expr {$west_inner + $bank_width + $bank_halo}]
set gap_east [expr {$east_inner - $bank_halo}]

# rows
# Rows go around the banks with their halo. Under the slices only the fe_
# buffer band is kept, and none are left beside them: the gaps between slices
# are routing channels only.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set band_top [expr {$core_lly + $fe_band_rows * 3.78}]
if {$band_top > $slice_y - 3.78 + 0.005} {
  error "floorplan: the fe_ band reaches $band_top um, less than a row below the slices at $slice_y um"
}
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] < $band_bottom} {
    odb::dbRow_destroy $row
  }
}

# The cut above also trims the band around the slices' halo, so its rows are
# made again over the full core width.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set band_sites [expr {($core_urx - $core_llx) * $dbu / $site_width}]
for {set row 0} {$row < $fe_band_rows} {incr row} {
  odb::dbRow_create $block FE_BAND_$row $site [expr {round($core_llx * $dbu)}] \
    [expr {round(($core_lly + 3.78 * $row) * $dbu)}] [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL \
    [expr {int($band_sites)}] $site_width
}

# The band is kept free of logic until the clock-tree stage buffers the
# fe_ ports, since the placer would otherwise park loosely tied cells there.
odb::dbBlockage_create $block [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round($band_top * $dbu)}]

# front-end pins
# Each fe_ port is placed straight below the slice pin that its net reaches,
# on the same layer, so channel n of slice k stays within slice k's span.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match fe_* $port]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $slice_master} {
      set target $iterm
      break
    }
  }
  if {$target eq ""} {
    error "floorplan: port $port reaches no slice pin"
  }
  set box [$target getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer ""
  foreach mpin [[$target getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  place_pin -pin_name $port -layer $layer -location [list $x 0.0] -force_to_die_boundary
}

# other pins
set third [expr {($gap_east - $gap_west) / 3.0}]
set gap_1 [expr {$gap_west + $third}]
set gap_2 [expr {$gap_west + 2 * $third}]
set_io_pin_constraint -pin_names [get_ports {seq_*}] \
  -region "left:[expr {$band_bottom + 20}]-[expr {$bank_y - $bank_halo}]"
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_en test_mode}] -region "top:$gap_west-$gap_1"
set_io_pin_constraint -pin_names [get_ports {host_* core_clk host_clk core_rst_n host_rst_n}] \
  -region "top:$gap_1-$gap_2"
set_io_pin_constraint -pin_names [get_ports {scan_out[*]}] -region "top:$gap_2-$gap_east"
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# A revision that drops into an earlier floorplan takes every pin from it.
if {[info exists ::env(KEPT_PINS)]} {
  source $::env(KEPT_PINS)
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
