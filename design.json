{
  "top": "hull_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_512x32.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_divider.sv",
    "rtl/eq_sqrt.sv",
    "rtl/eq_log2q.sv",
    "rtl/eq_chest.sv",
    "rtl/eq_irc.sv",
    "rtl/eq_whiten.sv",
    "rtl/eq_csa_tree.sv",
    "rtl/eq_bmu.sv",
    "rtl/eq_bmu_array.sv",
    "rtl/eq_acs.sv",
    "rtl/eq_traceback.sv",
    "rtl/eq_ingress.sv",
    "rtl/eq_seq.sv",
    "rtl/eq_apb.sv",
    "rtl/eq_cdc.sv",
    "rtl/hull_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hull_eq_tb",
    "files": [
      "tb/hull_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_both +seed=5",
      "+test=config_held +seed=6",
      "+test=framing +seed=7",
      "+test=config +seed=8",
      "+test=cases +seed=9",
      "+test=registers +seed=10",
      "+test=window +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
