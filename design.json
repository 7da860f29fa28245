{
  "top": "sablefish",
  "files": [
    "rtl/sf_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_reset.sv",
    "rtl/sf_apb.sv",
    "rtl/sf_config.sv",
    "rtl/sf_writer.sv",
    "rtl/sf_factor_buffer.sv",
    "rtl/sf_sequencer.sv",
    "rtl/sf_logit_in.sv",
    "rtl/sf_lane.sv",
    "rtl/sf_fifo.sv",
    "rtl/sf_sorter.sv",
    "rtl/sf_exp2_table.sv",
    "rtl/sf_sampler.sv",
    "rtl/sablefish.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sablefish_tb",
    "files": ["tb/sablefish_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ascending",
      "+test=stalls",
      "+test=config",
      "+test=limits",
      "+test=extra_order",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_core +reset_cycles=8 +seed=2",
      "+test=reset_both +reset_cycles=8 +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sablefish_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_token", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
