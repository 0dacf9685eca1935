{
  "top": "qpc_top",
  "files": [
    "build/eco1/src/rtl/qpc_pkg.sv",
    "build/eco1/src/rtl/common/qpc_clock_gate.sv",
    "build/eco1/src/rtl/common/qpc_clock_mux.sv",
    "build/eco1/src/rtl/common/qpc_delay_line.sv",
    "build/eco1/src/rtl/common/qpc_ram_128x64.sv",
    "build/eco1/src/rtl/common/qpc_ram_64x64.sv",
    "build/eco1/src/rtl/common/qpc_reset_sync.sv",
    "build/eco1/src/rtl/common/qpc_ring_node.sv",
    "build/eco1/src/rtl/common/qpc_sync_2ff.sv",
    "build/eco1/src/rtl/slice/qpc_slice.sv",
    "build/eco1/src/rtl/slice/qpc_slice_input_fifo.sv",
    "build/eco1/src/rtl/slice/qpc_slice_output_queue.sv",
    "build/eco1/src/rtl/slice/qpc_slice_pipeline.sv",
    "build/eco1/src/rtl/slice/qpc_slice_reset_sweep.sv",
    "build/eco1/src/rtl/slice/qpc_slice_update.sv",
    "build/eco1/src/rtl/top/qpc_buffer.sv",
    "build/eco1/src/rtl/top/qpc_bus_stage.sv",
    "build/eco1/src/rtl/top/qpc_dispatch.sv",
    "build/eco1/src/rtl/top/qpc_landing_fifo.sv",
    "build/eco1/src/rtl/top/qpc_merge.sv",
    "build/eco1/src/rtl/top/qpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qpc_tb",
    "files": [
      "models/asap7_cells.sv",
      "build/eco1/src/tb/qpc_ref_pkg.sv",
      "build/eco1/src/tb/qpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stream",
      "+test=squash",
      "+test=resets",
      "+test=errors",
      "+test=ring",
      "+test=shift",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/qpc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "qpc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qpc_top/config.mk",
    "sdc": [
      "constraints/qpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
