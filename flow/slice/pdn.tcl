# Slice power grid

set stage_input $::env(RESULTS_DIR)/3_scan.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(RESULTS_DIR)/2_outline.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 34.2 -offset 11.4 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# banks
# Turned by 90 degrees, the banks' Metal4 supply pins run east to west, along
# Metal5. The core grid's straps run on over the banks, and this grid only
# drops stacked vias from each TopMetal1 strap to the pins that it crosses.
# Straps of its own here would be cut off from the core grid at the keep-out.
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -grid_over_boundary \
  -halo "$bank_halo $bank_halo $bank_halo $bank_halo"
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}

pdngen

# pdngen also turns the Metal1 and Metal5 ends on the die edge into pins.
# Each supply pin is made again from its TopMetal1 shapes alone, which is
# where the top joins the slice.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
