# Filler cells

set stage_input $::env(RESULTS_DIR)/10_drt.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl

# Plain fillers only: the decap cells break the kit's Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/11_fill.odb
