{
  "top": "bluetail_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_1024x8.sv",
    "rtl/eq_sram_512x32.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_dfe.sv",
    "rtl/eq_corr.sv",
    "rtl/eq_snr.sv",
    "rtl/eq_lms_product.sv",
    "rtl/eq_lms_tap.sv",
    "rtl/eq_lms.sv",
    "rtl/eq_link.sv",
    "rtl/eq_ctrl.sv",
    "rtl/bluetail_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "sys_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bluetail_eq_tb",
    "files": [
      "tb/bluetail_eq_tb_link.sv",
      "tb/bluetail_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=dfe_isi",
      "+case=precode",
      "+case=fade",
      "+case=rollback",
      "+case=sym_reset",
      "+case=sys_reset",
      "+case=slip",
      "+case=s1_threshold",
      "+case=backpressure",
      "+case=abandon",
      "+case=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bluetail_eq.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
