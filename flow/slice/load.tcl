# Libraries and the design of one stage; stage_input is a netlist or a database

set_thread_count $::env(NUM_CORES)

if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

source $::env(FLOW_DIR)/strict_sdc.tcl
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
