{
  "top": "gsr_top",
  "files": [
    "rtl/gsr_pkg.sv",
    "rtl/gsr_sync.sv",
    "rtl/gsr_clock_gate.sv",
    "rtl/gsr_reset.sv",
    "rtl/gsr_port_in.sv",
    "rtl/gsr_crossbar_arbiter.sv",
    "rtl/gsr_crossbar.sv",
    "rtl/gsr_launch.sv",
    "rtl/gsr_launch_fifo.sv",
    "rtl/gsr_sequencer.sv",
    "rtl/gsr_merge.sv",
    "rtl/gsr_event_counter.sv",
    "rtl/gsr_reg_fabric.sv",
    "rtl/gsr_reg_core.sv",
    "rtl/gsr_ram_ring.sv",
    "rtl/gsr_ram_tag.sv",
    "rtl/gsr_slice_write.sv",
    "rtl/gsr_slice_tag.sv",
    "rtl/gsr_slice_alloc.sv",
    "rtl/gsr_slice_ring.sv",
    "rtl/gsr_slice_release.sv",
    "rtl/gsr_slice_tracker.sv",
    "rtl/gsr_slice_output.sv",
    "rtl/gsr_slice.sv",
    "rtl/gsr_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gsr_tb",
    "files": [
      "tb/gsr_tb_pkg.sv",
      "tb/gsr_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=reuse",
      "+test=markers",
      "+test=ring",
      "+test=partused",
      "+test=short",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "gsr_slice"
  ],
  "flow": {
    "config": "flow/gsr_top/config.mk",
    "sdc": [
      "flow/gsr_top/func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/gsr_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "vtx_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
