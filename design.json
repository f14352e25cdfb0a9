{
  "top": "shkhara_sfb",
  "files": [
    "rtl/sfb_sync.v",
    "rtl/sfb_reset_sync.v",
    "rtl/sfb_clock_gate.v",
    "rtl/sfb_tag_ram.v",
    "rtl/sfb_line_ram.v",
    "rtl/sfb_ingress.v",
    "rtl/sfb_line_buffer.v",
    "rtl/sfb_scheduler.v",
    "rtl/sfb_packer.v",
    "rtl/sfb_decline.v",
    "rtl/sfb_regs.v",
    "rtl/shkhara_sfb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfb_tb",
    "files": ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v", "model/sfb_ref.sv", "tb/sfb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 13,
    "plusargs": ["+test=workload +seed=1", "+test=latency +seed=2", "+test=ordering +seed=3", "+test=retry +seed=4", "+test=decline_all +seed=5", "+test=credits +seed=6", "+test=regs +seed=7", "+test=reset_core +seed=8", "+test=reset_reg +seed=9", "+test=random +seed=10", "+test=protocol +seed=11", "+test=hotline +seed=12"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfb_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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