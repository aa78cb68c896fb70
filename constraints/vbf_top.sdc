# vbf_top constraints for the modes func, idle and shift

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func idle shift}} {
  error "vbf_top.sdc: unknown mode $mode"
}

# clocks
set core_period 10.0
set host_period 20.0
if {$mode eq "shift"} {
  set core_period 40.0
  set host_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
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
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# front end
set_input_delay {*}$core_outside -max 4.0 [get_ports {fe_data[*] fe_strobe[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fe_data[*] fe_strobe[*]}]

# pulser sequencer
set_input_delay {*}$core_outside -max 5.5 [get_ports {seq_start seq_source[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {seq_start seq_source[*]}]
set_output_delay {*}$core_outside -max 5.5 [get_ports {seq_ready seq_done}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {seq_ready seq_done}]

# host link
set_input_delay {*}$host_outside -max 9.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_output_delay {*}$host_outside -max 10.0 [get_ports {host_in_ready host_out_data[*] host_out_valid}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {host_in_ready host_out_data[*] host_out_valid}]

# scan: chains 0 to 39 on core_clk, 40 and 41 on host_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set host_scan_in [get_ports {scan_in[40] scan_in[41]}]
set host_scan_out [get_ports {scan_out[40] scan_out[41]}]
set_input_delay {*}$core_outside -max 6.0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$host_outside -max 6.0 $host_scan_in
set_input_delay {*}$host_outside -min 0.0 $host_scan_in
set_output_delay {*}$core_outside -max 6.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$host_outside -max 6.0 $host_scan_out
set_output_delay {*}$host_outside -min 0.0 $host_scan_out

# scan_en also reaches the host_clk registers of chains 40 and 41, but its
# budget counts from core_clk, and the clocks are unrelated. Those registers
# sample it on host_clk, so the paths are bounded by one host_clk period with
# clock latency left out. The budget's 6.0 ns counts from the core_clk
# reference register and stays inside that bound. In shift mode scan_en is
# held by case analysis and has no paths.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency $host_period -from [get_ports scan_en] -to [get_clocks host_clk]
  # Asynchronous into host_clk: no hold relation to core_clk exists.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks host_clk]
}

# resets
# Both resets are asynchronous. In func and idle they reach only the reset
# synchronizers' clear pins, in shift the bypass takes them to every register.
# They are bounded by one period of the faster clock of the mode, so that a
# release reaches every synchronizer of a domain before the same edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n host_rst_n}]
# Asynchronous: no hold relation to either clock exists.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# host link FIFO crossings
# Each FIFO pointer crosses in Gray code into a two-flop synchronizer and moves
# at most one step per edge of its own clock. With every bit at the first
# stage within the shorter period (core_clk: 10 ns in func, 40 ns in shift),
# the bits of one step are skewed by less than one period of the writing
# clock, so the far side samples the old or the new pointer and never a mix.
# The read side takes a storage word two of its edges after the pointer that
# announces it reached the synchronizer, so the storage paths get the same
# bound. Clock latency is left out because the two trees are unrelated.
set crossing_bound $core_period
set crossings {
  u_link.u_in_fifo.u_write_gray_sync.stage1*/D  host_clk
  u_link.u_in_fifo.u_read_gray_sync.stage1*/D   core_clk
  u_link.u_in_fifo.read_data*/D                 host_clk
  u_link.u_out_fifo.u_write_gray_sync.stage1*/D core_clk
  u_link.u_out_fifo.u_read_gray_sync.stage1*/D  host_clk
  u_link.u_out_fifo.read_data*/D                core_clk
}
foreach {pins launch} $crossings {
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $launch] -to [get_pins $pins]
  # Asynchronous crossing into a synchronizer or a settled storage word: no hold relation.
  set_false_path -hold -from [get_clocks $launch] -to [get_pins $pins]
}
