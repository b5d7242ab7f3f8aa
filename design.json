{
  "top": "oruro_rdc",
  "files": [
    "rtl/rdc_sync.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_sram_512x32.sv",
    "rtl/rdc_capture.sv",
    "rtl/rdc_delay_engine.sv",
    "rtl/rdc_lane.sv",
    "rtl/rdc_sum.sv",
    "rtl/rdc_sequencer.sv",
    "rtl/rdc_table.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_ahb.sv",
    "rtl/rdc_pattern.sv",
    "rtl/oruro_rdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "oruro_rdc_tb",
    "files": ["tb/oruro_rdc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=head",
      "+test=sequences",
      "+test=write_table",
      "+test=reset_smp",
      "+test=reset_ahb",
      "+test=reset_both +seed=7",
      "+test=table_reset",
      "+test=errors",
      "+test=reset_access",
      "+test=reset_ports",
      "+test=reset_cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
