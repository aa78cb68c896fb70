rtl/vbf_pkg.sv
rtl/common/vbf_clock_gate.sv
rtl/common/vbf_reset_sync.sv
rtl/common/vbf_sram.sv
rtl/common/vbf_sync.sv
rtl/slice/vbf_acquisition.sv
rtl/slice/vbf_channel_sum.sv
rtl/slice/vbf_isqrt.sv
rtl/slice/vbf_lane.sv
rtl/slice/vbf_lane_control.sv
rtl/slice/vbf_slice.sv
rtl/slice/vbf_write_staging.sv
rtl/top/vbf_accumulator.sv
rtl/top/vbf_async_fifo.sv
rtl/top/vbf_host_link.sv
rtl/top/vbf_output_arbiter.sv
rtl/top/vbf_output_format.sv
rtl/top/vbf_packet_decoder.sv
rtl/top/vbf_packet_framer.sv
rtl/top/vbf_register_file.sv
rtl/top/vbf_response_queue.sv
rtl/top/vbf_root_gates.sv
rtl/top/vbf_sequencer.sv
rtl/top/vbf_slice_adder.sv
rtl/top/vbf_top.sv
rtl/top/vbf_tx_delay.sv
rtl/top/vbf_tx_root.sv
