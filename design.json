{
  "top": "sabang_rsd",
  "files": [
    "model/sram/fakeram_256x64.sv",
    "model/sram/fakeram7_128x64.sv",
    "model/sram/fakeram7_64x28.sv",
    "rtl/rsd_sync.sv",
    "rtl/rsd_reset_sync.sv",
    "rtl/rsd_clock_gate.sv",
    "rtl/rsd_gf_mul.sv",
    "rtl/rsd_sram_256x64.sv",
    "rtl/rsd_sram_128x64.sv",
    "rtl/rsd_sram_64x28.sv",
    "rtl/rsd_cwbuf.sv",
    "rtl/rsd_input.sv",
    "rtl/rsd_sequencer.sv",
    "rtl/rsd_reencoder.sv",
    "rtl/rsd_interpolator.sv",
    "rtl/rsd_evu.sv",
    "rtl/rsd_selector.sv",
    "rtl/rsd_stage2.sv",
    "rtl/rsd_recovery.sv",
    "rtl/rsd_output.sv",
    "rtl/rsd_registers.sv",
    "rtl/sabang_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabang_rsd_tb",
    "files": [
      "tb/sabang_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flips",
      "+test=beyond_t",
      "+test=ties",
      "+test=known_codeword",
      "+test=mode",
      "+test=core_reset",
      "+test=core_reset_access",
      "+test=reg_reset",
      "+test=channel_restart",
      "+test=spacing",
      "+test=clears"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
