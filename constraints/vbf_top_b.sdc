# vbf_top revision B: lines appended to vbf_top.sdc

# host link reset into the output FIFO's write side
# The host side's reset flop is sampled by a two-flop synchronizer on
# core_clk, as the FIFO pointers are, so it gets the same bound and no hold
# relation.
if {![info exists crossing_bound]} {
  error "vbf_top_b.sdc: read vbf_top.sdc first"
}
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks host_clk] -to [get_pins u_link.out_write_stage1*/D]
set_false_path -hold -from [get_clocks host_clk] -to [get_pins u_link.out_write_stage1*/D]
