{
  "top": "darbuka",
  "files": [
    "rtl/mpc_pkg.sv",
    "rtl/mpc_sync.sv",
    "rtl/mpc_reset_sync.sv",
    "rtl/mpc_clock_gate.sv",
    "rtl/mpc_sram_256x64.sv",
    "rtl/mpc_sram_256x48.sv",
    "rtl/mpc_sram_256x32.sv",
    "rtl/mpc_update.sv",
    "rtl/mpc_lane.sv",
    "rtl/mpc_vrf.sv",
    "rtl/mpc_seq.sv",
    "rtl/mpc_param_bank.sv",
    "rtl/mpc_solution_bank.sv",
    "rtl/mpc_coef_load.sv",
    "rtl/mpc_param_in.sv",
    "rtl/mpc_sol_out.sv",
    "rtl/mpc_apb.sv",
    "rtl/mpc_regs.sv",
    "rtl/darbuka.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "darbuka_tb",
    "files": [
      "tb/darbuka_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=active",
      "+test=coef",
      "+test=coef_start",
      "+test=streams +seed=5",
      "+test=registers +seed=2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=apb_resets +verilator+rand+reset+2 +verilator+seed+3 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/darbuka_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/darbuka_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
