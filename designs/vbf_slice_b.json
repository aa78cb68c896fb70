{
  "top": "vbf_slice",
  "files": [
    "rtl/vbf_pkg.sv",
    "rtl/common/vbf_clock_gate.sv",
    "rtl/common/vbf_sram.sv",
    "rtl/slice/vbf_acquisition.sv",
    "rtl/slice/vbf_channel_sum.sv",
    "rtl/slice/vbf_isqrt.sv",
    "rtl/slice/vbf_lane.sv",
    "rtl/slice/vbf_lane_control.sv",
    "rtl/slice/vbf_slice.sv",
    "rtl/slice/vbf_write_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vbf_tb",
    "files": [
      "build/revb/src/rtl/common/vbf_reset_sync.sv",
      "build/revb/src/rtl/common/vbf_sync.sv",
      "build/revb/src/rtl/top/vbf_accumulator.sv",
      "build/revb/src/rtl/top/vbf_async_fifo.sv",
      "build/revb/src/rtl/top/vbf_host_link.sv",
      "build/revb/src/rtl/top/vbf_output_arbiter.sv",
      "build/revb/src/rtl/top/vbf_output_format.sv",
      "build/revb/src/rtl/top/vbf_packet_decoder.sv",
      "build/revb/src/rtl/top/vbf_packet_framer.sv",
      "build/revb/src/rtl/top/vbf_register_file.sv",
      "build/revb/src/rtl/top/vbf_response_queue.sv",
      "build/revb/src/rtl/top/vbf_root_gates.sv",
      "build/revb/src/rtl/top/vbf_sequencer.sv",
      "build/revb/src/rtl/top/vbf_slice_adder.sv",
      "build/revb/src/rtl/top/vbf_top.sv",
      "build/revb/src/rtl/top/vbf_tx_delay.sv",
      "build/revb/src/rtl/top/vbf_tx_root.sv",
      "build/revb/src/tb/vbf_tb_pkg.sv",
      "build/revb/src/tb/vbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases/workload_setup.hex",
      "build/revb/src/tests/cases/workload_expect.hex"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=packets",
      "+test=window",
      "+test=compound",
      "+test=resets",
      "+test=phases",
      "+test=midwrite",
      "+test=stall",
      "+test=rounding",
      "+test=cutreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vbf_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
