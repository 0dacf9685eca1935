{
  "top": "qpc_slice",
  "files": [
    "rtl/qpc_pkg.sv",
    "rtl/common/qpc_clock_gate.sv",
    "rtl/common/qpc_ram_128x64.sv",
    "rtl/common/qpc_sync_2ff.sv",
    "rtl/common/qpc_ring_node.sv",
    "rtl/slice/qpc_slice_input_fifo.sv",
    "rtl/slice/qpc_slice_output_queue.sv",
    "rtl/slice/qpc_slice_pipeline.sv",
    "rtl/slice/qpc_slice_reset_sweep.sv",
    "rtl/slice/qpc_slice_update.sv",
    "rtl/slice/qpc_slice.sv"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "qpc_tb",
    "files": [
      "rtl/common/qpc_clock_mux.sv",
      "rtl/common/qpc_delay_line.sv",
      "rtl/common/qpc_ram_64x64.sv",
      "rtl/common/qpc_reset_sync.sv",
      "rtl/top/qpc_buffer.sv",
      "rtl/top/qpc_bus_stage.sv",
      "rtl/top/qpc_dispatch.sv",
      "rtl/top/qpc_landing_fifo.sv",
      "rtl/top/qpc_merge.sv",
      "rtl/top/qpc_top.sv",
      "models/asap7_cells.sv",
      "tb/qpc_ref_pkg.sv",
      "tb/qpc_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    ],
    "instance": "dut.u_slice1",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/qpc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qpc_slice/config.mk",
    "sdc": [
      "constraints/qpc_slice.flow.sdc"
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
