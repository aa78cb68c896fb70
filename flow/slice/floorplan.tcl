# Slice floorplan

set stage_input $::env(RESULTS_DIR)/1_synth.v
source $::env(FLOW_DIR)/load.tcl

# outline from the synthesized area, with a band for the north pins above the core
source $::env(RESULTS_DIR)/2_outline.tcl
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $core_height" -site CoreSite
source $::env(FLOW_DIR)/tracks.tcl

# banks
# The bank's pins lie along one long edge. R90 turns that edge to the east
# and R270 to the west, so the west stack takes R90 and the east stack R270.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 banks of $::env(BANK_MASTER), found [llength $banks]"
}

set bank_master [[ord::get_db] findMaster $::env(BANK_MASTER)]
set bank_depth [expr {[$bank_master getHeight] / double($dbu)}]
set bank_length [expr {[$bank_master getWidth] / double($dbu)}]
set upper_y [expr {$core_height - $bank_length}]
set lower_y [expr {$upper_y - 2 * $bank_halo - $bank_length}]
set east_x [expr {$die_width - $bank_depth}]

set places [list \
  [list 0.0 $upper_y R90] \
  [list 0.0 $lower_y R90] \
  [list $east_x $upper_y R270] \
  [list $east_x $lower_y R270]]

foreach name $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# keep-outs
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {max(0.0, [$box xMin] / double($dbu) - $bank_halo)}]
  set y1 [expr {max(0.0, [$box yMin] / double($dbu) - $bank_halo)}]
  set x2 [expr {min($die_width, [$box xMax] / double($dbu) + $bank_halo)}]
  set y2 [expr {min($core_height, [$box yMax] / double($dbu) + $bank_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst $name
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# pins
# Port bits are sorted by name and index, then spread evenly over their span
# of the edge, on Metal4 tracks.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge x_from x_to} {
  global die_height
  set step [expr {($x_to - $x_from) / ([llength $names] + 1)}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set x $x_from
  foreach name $names {
    set x [expr {$x + $step}]
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $track $y] -force_to_die_boundary
  }
}

set south_pins [port_names {fe_data* fe_strobe}]
spread_pins $south_pins south 0.0 $die_width

set column_west [expr {$bank_depth + $bank_halo}]
set column_east [expr {$die_width - $bank_depth - $bank_halo}]
set north_pins {}
foreach group {scan_in* scan_en test_mode slice_id* cfg_* acq_* vox_* core_clk core_rst_n sum_data* scan_out*} {
  lappend north_pins {*}[port_names [list $group]]
}
spread_pins $north_pins north $column_west $column_east

set placed [llength [concat $south_pins $north_pins]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place"
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
