# A hand-off SDC read back onto the delivered netlist and parasitics

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(READ_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(READ_SPEF_[string toupper $corner])
}
read_sdc $::env(READ_SDC)

# worst of both corners, setup and hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
