{
  "top": "vbf_top",
  "files": [
    "build/revb/src/rtl/vbf_pkg.sv",
    "build/revb/src/rtl/common/vbf_clock_gate.sv",
    "build/revb/src/rtl/common/vbf_reset_sync.sv",
    "build/revb/src/rtl/common/vbf_sram.sv",
    "build/revb/src/rtl/common/vbf_sync.sv",
    "build/revb/src/rtl/slice/vbf_acquisition.sv",
    "build/revb/src/rtl/slice/vbf_channel_sum.sv",
    "build/revb/src/rtl/slice/vbf_isqrt.sv",
    "build/revb/src/rtl/slice/vbf_lane.sv",
    "build/revb/src/rtl/slice/vbf_lane_control.sv",
    "build/revb/src/rtl/slice/vbf_slice.sv",
    "build/revb/src/rtl/slice/vbf_write_staging.sv",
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
    "build/revb/src/rtl/top/vbf_tx_root.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vbf_tb",
    "files": [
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "vbf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vbf_top.sdc",
      "constraints/vbf_top_b.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
