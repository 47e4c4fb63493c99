{
  "top": "violane_rfr",
  "files": [
    "rtl/rfr_pkg.sv",
    "rtl/rfr_sync.sv",
    "rtl/rfr_reset_sync.sv",
    "rtl/rfr_clock_gate.sv",
    "rtl/rfr_sram_256x32.sv",
    "rtl/rfr_sram_256x64.sv",
    "rtl/rfr_sram_256x128.sv",
    "rtl/rfr_thru.sv",
    "rtl/rfr_init.sv",
    "rtl/rfr_pmap.sv",
    "rtl/rfr_events.sv",
    "rtl/rfr_send.sv",
    "rtl/rfr_reclaim.sv",
    "rtl/rfr_control.sv",
    "rtl/rfr_bank.sv",
    "rtl/rfr_xbar.sv",
    "rtl/rfr_walker.sv",
    "rtl/rfr_walk.sv",
    "rtl/rfr_merge.sv",
    "rtl/rfr_dedup.sv",
    "rtl/rfr_stab.sv",
    "rtl/rfr_requeue.sv",
    "rtl/rfr_frame.sv",
    "rtl/rfr_csr.sv",
    "rtl/violane_rfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.000, "target_ns": 1.000},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "violane_rfr_tb",
    "files": ["tb/rfr_model.sv", "tb/violane_rfr_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=pool +seed=2 +period_ns=1.0",
      "+test=ackrace +seed=3 +period_ns=1.0",
      "+test=rates +seed=4 +period_ns=1.0",
      "+test=acks +seed=5 +period_ns=1.0",
      "+test=dedup +seed=6 +period_ns=1.0",
      "+test=slots +seed=7 +period_ns=1.0",
      "+test=regs +seed=8 +period_ns=1.0",
      "+test=resets +seed=9 +period_ns=1.0",
      "+test=random +seed=10 +period_ns=1.0",
      "+test=stab +seed=11 +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfr_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_walks_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
