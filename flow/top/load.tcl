# Libraries, the slice abstract and the design of one stage; stage_input is a netlist or a database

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

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
