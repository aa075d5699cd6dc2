{
  "top": "credit_scheduler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reference_ticker.sv",
    "rtl/tick_receiver.sv",
    "rtl/message_ingest.sv",
    "rtl/config_registers.sv",
    "rtl/update_queue.sv",
    "rtl/bank_memory.sv",
    "rtl/bank_pipeline.sv",
    "rtl/eligibility_matrix.sv",
    "rtl/port_pacer.sv",
    "rtl/grant_arbiter.sv",
    "rtl/accept_arbiter.sv",
    "rtl/matcher.sv",
    "rtl/grant_packer.sv",
    "rtl/credit_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ref_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "credit_scheduler_tb",
    "files": ["model/credit_scheduler_model.sv", "tb/credit_scheduler_bench_pkg.sv", "tb/credit_scheduler_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=stress +seed=2", "+test=core_reset",
                 "+test=ref_reset", "+test=caps", "+test=limits", "+test=pacing", "+test=matching",
                 "+test=ports", "+test=recovery"]
  },
  "spec": "doc/interface.rst",
  "model": "model/credit_scheduler_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/credit_scheduler_func.sdc"]},
  "goal": {"figure": "bench_grants_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
