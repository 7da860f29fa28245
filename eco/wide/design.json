{
  "top": "sablefish",
  "files": [
    "build/wide/src/rtl/sf_sync.sv",
    "build/wide/src/rtl/sf_clock_gate.sv",
    "build/wide/src/rtl/sf_sram_wide.sv",
    "build/wide/src/rtl/sf_reset.sv",
    "build/wide/src/rtl/sf_apb.sv",
    "build/wide/src/rtl/sf_config.sv",
    "build/wide/src/rtl/sf_writer.sv",
    "build/wide/src/rtl/sf_factor_buffer.sv",
    "build/wide/src/rtl/sf_sequencer.sv",
    "build/wide/src/rtl/sf_logit_in.sv",
    "build/wide/src/rtl/sf_lane.sv",
    "build/wide/src/rtl/sf_fifo.sv",
    "build/wide/src/rtl/sf_sorter.sv",
    "build/wide/src/rtl/sf_exp2_table.sv",
    "build/wide/src/rtl/sf_sampler.sv",
    "build/wide/src/rtl/sablefish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sablefish_tb",
    "files": [
      "build/wide/src/tb/sablefish_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=build/wide/src/tests/cases",
      "+test=backpressure +case_dir=build/wide/src/tests/cases",
      "+test=ascending +case_dir=build/wide/src/tests/cases",
      "+test=stalls +case_dir=build/wide/src/tests/cases",
      "+test=config +case_dir=build/wide/src/tests/cases",
      "+test=limits +case_dir=build/wide/src/tests/cases",
      "+test=extra_order +case_dir=build/wide/src/tests/cases",
      "+test=reset_core +case_dir=build/wide/src/tests/cases",
      "+test=reset_apb +case_dir=build/wide/src/tests/cases",
      "+test=reset_both +case_dir=build/wide/src/tests/cases",
      "+test=reset_core +reset_cycles=8 +seed=2 +power_up +case_dir=build/wide/src/tests/cases",
      "+test=reset_both +reset_cycles=8 +seed=3 +together +case_dir=build/wide/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/wide/src/model/sablefish_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g1100.mk",
    "sdc": [
      "constraints/g1100_wide_func.sdc",
      "constraints/g1100_wide_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
