# Libraries, the slice abstract and the design of one stage; stage_input is a netlist or a database

set_thread_count $::env(NUM_CORES)

if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Stages from the clock tree on time the slow and the fast corner together.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Behind the tree the port budgets are read against the registers' mean
# clock arrival, which the constraints find once this is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# The repairs get a slew limit well inside the library's, so that long wires
# are driven hard enough to keep their delay when sign-off reads 12% more
# wire capacitance at the slow corner.
if {[info exists ::env(MAX_TRANSITION)]} {
  set_max_transition $::env(MAX_TRANSITION) [current_design]
}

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
