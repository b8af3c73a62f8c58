{
  "top": "kf_observer",
  "files": [
    "rtl/kf_pkg.sv",
    "rtl/kf_address_gen.sv",
    "rtl/kf_ahb.sv",
    "rtl/kf_bank.sv",
    "rtl/kf_clock_gate.sv",
    "rtl/kf_divsqrt.sv",
    "rtl/kf_divsqrt_core.sv",
    "rtl/kf_est_out.sv",
    "rtl/kf_fma.sv",
    "rtl/kf_interp.sv",
    "rtl/kf_lane.sv",
    "rtl/kf_observer.sv",
    "rtl/kf_registers.sv",
    "rtl/kf_sample_in.sv",
    "rtl/kf_seq.sv",
    "rtl/kf_sram_256x48.sv",
    "rtl/kf_sram_256x64.sv",
    "rtl/kf_sync.sv",
    "rtl/kf_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kf_observer_tb",
    "files": [
      "tb/kf_observer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=stiff",
      "+test=gaps +seed=1",
      "+test=gaps +seed=8",
      "+test=overrun +seed=2",
      "+test=ahb,sequencer +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_core +seed=9",
      "+test=reset_ahb +seed=5",
      "+test=reset_both +seed=6",
      "+test=reset_both +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/machine.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
