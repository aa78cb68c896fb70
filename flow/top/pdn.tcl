# Top power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, pins on TopMetal2

set stage_input $::env(RESULTS_DIR)/3_scan.odb
source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# TopMetal2 carries supply only and runs over the slices to the die edge on
# both sides, where the chip grid feeds every strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 12.54
# The TopMetal2 offset counts from the core's south edge, which lies 7.56 um
# below the slices' south edge for the fe_ band: the straps stay 24.57 um
# above the die edge and then every 52.92 um.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 52.92 -offset 20.79 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks
# Metal5 straps cross the banks' upright Metal4 supply pins, and the core
# grid's TopMetal1 straps, which run on over the banks, pick them up.
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# slices
# The slice's supply pins are its TopMetal1 straps, so this grid only puts
# vias where the core grid's TopMetal2 straps cross them.
define_pdn_grid -name slice -macro -cells vbf_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
