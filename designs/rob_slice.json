{
  "top": "rob_slice",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_64x256.sv",
    "rtl/rob_sram_256x32.sv",
    "rtl/rob_slice_buffer.sv",
    "rtl/rob_slice_context.sv",
    "rtl/rob_slice_egress.sv",
    "rtl/rob_slice_fifo.sv",
    "rtl/rob_slice_regs.sv",
    "rtl/rob_slice_release.sv",
    "rtl/rob_slice_write.sv",
    "rtl/rob_slice.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_sync2.sv",
      "rtl/rob_top_reset.sv",
      "rtl/rob_ingress_skid.sv",
      "rtl/rob_ingress_gather.sv",
      "rtl/rob_ingress_arbiter.sv",
      "rtl/rob_ingress_stage.sv",
      "rtl/rob_release_arbiter.sv",
      "rtl/rob_release_pair.sv",
      "rtl/rob_release_half.sv",
      "rtl/rob_release_merge.sv",
      "rtl/rob_host_port.sv",
      "rtl/rob_ring_node.sv",
      "rtl/rob_ring_endpoint.sv",
      "rtl/rob_top_registers.sv",
      "rtl/rob_top.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=reorder_repair",
      "+test=dup_window",
      "+test=wrap",
      "+test=repair_malformed",
      "+test=backpressure",
      "+test=contexts",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=latency"
    ]
  },
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/rob_slice.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/rob_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
