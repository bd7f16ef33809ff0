{
  "top": "tuamotu_ct",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/ct_queue.sv",
    "rtl/ct_input.sv",
    "rtl/ct_hash.sv",
    "rtl/ct_ring.sv",
    "rtl/ct_live.sv",
    "rtl/ct_pending.sv",
    "rtl/ct_decide.sv",
    "rtl/ct_dec_queue.sv",
    "rtl/ct_ins_queue.sv",
    "rtl/ct_age.sv",
    "rtl/ct_drain.sv",
    "rtl/ct_walker.sv",
    "rtl/ct_core.sv",
    "rtl/ct_regs.sv",
    "rtl/ct_axil.sv",
    "rtl/tuamotu_ct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tuamotu_ct_tb",
    "files": [
      "model/ct_model.sv",
      "tb/ct_tb_pkg.sv",
      "tb/tuamotu_ct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=backtoback +seed=3",
      "+test=commit +seed=4",
      "+test=backpressure +seed=5",
      "+test=credits",
      "+test=arcs +seed=7",
      "+test=walker +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10",
      "+test=reset_both +seed=11",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ct_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tuamotu_ct_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}