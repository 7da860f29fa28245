{
  "top": "sablefish",
  "files": [
    "build/lp/src/rtl/sf_sync.sv",
    "build/lp/src/rtl/sf_clock_gate.sv",
    "build/lp/src/rtl/sf_sram.sv",
    "build/lp/src/rtl/sf_reset.sv",
    "build/lp/src/rtl/sf_apb.sv",
    "build/lp/src/rtl/sf_config.sv",
    "build/lp/src/rtl/sf_writer.sv",
    "build/lp/src/rtl/sf_factor_buffer.sv",
    "build/lp/src/rtl/sf_sequencer.sv",
    "build/lp/src/rtl/sf_logit_in.sv",
    "build/lp/src/rtl/sf_lane.sv",
    "build/lp/src/rtl/sf_fifo.sv",
    "build/lp/src/rtl/sf_sorter.sv",
    "build/lp/src/rtl/sf_exp2_table.sv",
    "build/lp/src/rtl/sf_sampler.sv",
    "build/lp/src/rtl/sablefish.sv"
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
      "build/lp/src/tb/sablefish_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=build/lp/src/tests/cases",
      "+test=backpressure +case_dir=build/lp/src/tests/cases",
      "+test=ascending +case_dir=build/lp/src/tests/cases",
      "+test=stalls +case_dir=build/lp/src/tests/cases",
      "+test=config +case_dir=build/lp/src/tests/cases",
      "+test=limits +case_dir=build/lp/src/tests/cases",
      "+test=extra_order +case_dir=build/lp/src/tests/cases",
      "+test=reset_core +case_dir=build/lp/src/tests/cases",
      "+test=reset_apb +case_dir=build/lp/src/tests/cases",
      "+test=reset_both +case_dir=build/lp/src/tests/cases",
      "+test=reset_core +reset_cycles=8 +seed=2 +case_dir=build/lp/src/tests/cases",
      "+test=reset_both +reset_cycles=8 +seed=3 +case_dir=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/sablefish_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g1100.mk",
    "sdc": [
      "constraints/g1100_func.sdc",
      "constraints/g1100_shift.sdc"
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
