{
  "top": "zumaia_hge",
  "files": [
    "rtl/ctrl/hge_broadcast.sv",
    "rtl/ctrl/hge_control.sv",
    "rtl/ctrl/hge_core.sv",
    "rtl/ctrl/hge_core_regs.sv",
    "rtl/ctrl/hge_lane_feed.sv",
    "rtl/ctrl/hge_result.sv",
    "rtl/ctrl/hge_score_seq.sv",
    "rtl/ctrl/hge_stat_counter.sv",
    "rtl/front/hge_gather.sv",
    "rtl/front/hge_ingest.sv",
    "rtl/front/hge_match_bank.sv",
    "rtl/front/hge_sampler.sv",
    "rtl/front/hge_sched_mem.sv",
    "rtl/score/hge_lane.sv",
    "rtl/score/hge_tree.sv",
    "rtl/solver/hge_f2q.sv",
    "rtl/solver/hge_fma.sv",
    "rtl/solver/hge_i2f.sv",
    "rtl/solver/hge_pretest.sv",
    "rtl/solver/hge_recip_seed.sv",
    "rtl/solver/hge_solver.sv",
    "rtl/solver/hge_solver_rf.sv",
    "rtl/top/hge_clock_gate.sv",
    "rtl/top/hge_regport.sv",
    "rtl/top/hge_regport_core.sv",
    "rtl/top/hge_reset_sync.sv",
    "rtl/top/hge_sync.sv",
    "rtl/top/zumaia_hge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zumaia_hge_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/hge_tb_pkg.sv",
      "tb/zumaia_hge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small +seed=1",
      "+test=schedule +seed=1",
      "+test=refits",
      "+test=overwrite +seed=1",
      "+test=overrun +seed=1",
      "+test=regs +seed=1",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +core_clk_ns=10",
      "+test=crossing +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hge.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
