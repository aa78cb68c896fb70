# Clock tree, the banks' early branch, and timing repair at both corners

set stage_input $::env(RESULTS_DIR)/7_dpl.odb
set clock_tree_built 0
source $::env(FLOW_DIR)/corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Every switching port gets a buffer of its own next to the pin, so that the
# top sees one known load and drive at each port.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement
estimate_parasitics -placement

# The bank clock pins leave the register tree before it is built, so that the
# tree builder does not balance them with the flops. They get a branch of
# their own below.
set clock_net [$block findNet core_clk]
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend bank_names [$inst getName]
    [$inst findITerm A_CLK] disconnect
  }
}
set banks [lmap name [lsort -dictionary $bank_names] { $block findInst $name }]

# register tree
# Clusters of 8 keep every tree net within the library's fanout limit.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)

# The register tree starts CLOCK_DELAY_STAGES buffers behind the clock port,
# which the bank branch does not pass, so that the bank pins lead the flops by
# more than the length of their own branch would allow.
for {set stage 0} {$stage < $::env(CLOCK_DELAY_STAGES)} {incr stage} {
  set tree_roots [lmap iterm [$clock_net getITerms] {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $tree_roots \
    -buffer_name register_clock_delay -net_name register_clock_delay
}
set_dont_touch [get_cells register_clock_delay*]

# bank branch
# One buffer at the clock port feeds a driver for each pair of banks, placed
# midway between the pair's clock pins in the column. The lower pair, 1.2 mm
# below the port, gets a repeater halfway down. With the two buffers ahead of
# the register tree this puts the bank pins 1.2 to 1.4 ns ahead of the mean
# flop arrival at the slow corner, once the wires are extracted.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc branch_buffer {name input_net x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  return $output_net
}

set port_box [[$clock_net getBTerms] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 10 * $dbu}]

lassign [pin_centre [[lindex $banks 0] findITerm A_CLK]] upper_west_x upper_y
lassign [pin_centre [[lindex $banks 2] findITerm A_CLK]] upper_east_x
set lower_y [lindex [pin_centre [[lindex $banks 1] findITerm A_CLK]] 1]
set middle_x [expr {($upper_west_x + $upper_east_x) / 2}]

set trunk [branch_buffer bank_clock_root $clock_net $port_x $port_y]
set upper [branch_buffer bank_clock_upper $trunk $middle_x $upper_y]
set repeater [branch_buffer bank_clock_repeater $trunk $middle_x [expr {($port_y + $lower_y) / 2}]]
set lower [branch_buffer bank_clock_lower $repeater $middle_x $lower_y]
foreach bank $banks net [list $upper $lower $upper $lower] {
  [$bank findITerm A_CLK] connect $net
}

# The branch runs on the two upper layers, whose resistance is a quarter of
# Metal2's, and the repairs leave it as it is.
source tools/pnr_hooks.tcl
route_nets_on_layers Metal4-Metal5 [get_nets bank_clock_*]
set_dont_touch [get_cells bank_clock_*]
detailed_placement
estimate_parasitics -placement

# timing with the tree
# The constraints are read again with the tree flag, which puts the port
# delays on the mean register arrival of this tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/strict_sdc.tcl
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_report.tcl
set reports $::env(REPORTS_DIR)
report_bank_clock $reports/8_cts_clock_before_repair.rpt

# repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_bank_clock $reports/8_cts_clock.rpt
report_hold_buffers $reports/8_hold_buffers.rpt
report_stage_timing $reports 8_cts

write_db $::env(RESULTS_DIR)/8_cts.odb
