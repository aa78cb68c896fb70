# Filler cells in every gap of the rows; no decap cells, whose Metal1 breaks M1.b

set stage_input $::env(RESULTS_DIR)/10_drt.odb
source $::env(FLOW_DIR)/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/11_fill.odb
