# vbf_slice constraints for the modes func, idle and shift

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func idle shift}} {
  error "vbf_slice.sdc: unknown mode $mode"
}

# core_clk
set core_period 10.0
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
# The specification's bank clock slew budget (Budgets), clock-wide since a slew limit takes no pin.
set_max_transition 0.2 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode is static in every mode. scan_en stays free in func and idle so that
# the scan paths get their hold checks in the functional timing as well.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# front end
set_input_delay {*}$outside -max 4.5 [get_ports {fe_data[*] fe_strobe}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_data[*] fe_strobe}]

# voxel broadcast, configuration and acquisition control from the top
set broadcast [get_ports {vox_* cfg_* acq_* slice_id[*]}]
set_input_delay {*}$outside -max 6.0 $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast

# The synchronized reset leaves a core_clk register of the top, so it is timed
# like the broadcast. In shift mode test_mode bypasses that synchronizer and
# the pin follows the top's raw reset port, so it gets an asynchronous bound.
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
  # Asynchronous in shift mode: no hold relation to core_clk exists.
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  set_input_delay {*}$outside -max 6.0 [get_ports core_rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
}

# slice sum
set_output_delay {*}$outside -max 6.0 [get_ports {sum_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sum_data[*]}]

# scan
set_input_delay {*}$outside -max 6.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
