{
  "top": "lamoni_encap",
  "files": [
    "rtl/lamoni_pkg.sv",
    "rtl/lamoni_sync.sv",
    "rtl/lamoni_clock_gate.sv",
    "rtl/lamoni_sram_256x64.sv",
    "rtl/lamoni_sram_256x256.sv",
    "rtl/lamoni_sram_64x256.sv",
    "rtl/lamoni_input.sv",
    "rtl/lamoni_admit.sv",
    "rtl/lamoni_recirc_ctrl.sv",
    "rtl/lamoni_chain.sv",
    "rtl/lamoni_template.sv",
    "rtl/lamoni_check.sv",
    "rtl/lamoni_fixup.sv",
    "rtl/lamoni_shifter.sv",
    "rtl/lamoni_recirc_buf.sv",
    "rtl/lamoni_exit.sv",
    "rtl/lamoni_pass_ctrl.sv",
    "rtl/lamoni_regs.sv",
    "rtl/lamoni_ring_node.sv",
    "rtl/lamoni_ring_cdc.sv",
    "rtl/lamoni_encap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "lamoni_encap_tb",
    "files": [
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_256x256.sv",
      "macros/fakeram7_64x256.sv",
      "model/lamoni_model.sv",
      "tb/lamoni_encap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=chains +seed=1",
      "+test=backpressure +seed=1",
      "+test=port_limits +seed=1",
      "+test=bad_entries +seed=1",
      "+test=buffer +seed=1",
      "+test=ring +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lamoni_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "flow/constraints/lamoni_encap_func.sdc"
    ]
  },
  "goal": {
    "figure": "passes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
