{
  "top": "mce_engine",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_xorshift.sv",
    "rtl/mce_neglog_rom.sv",
    "rtl/mce_tile_csa.sv",
    "rtl/mce_tile_lane.sv",
    "rtl/mce_tile_rows.sv",
    "rtl/mce_tile_tables.sv",
    "rtl/mce_tile.sv",
    "rtl/mce_exchange.sv",
    "rtl/mce_bank.sv",
    "rtl/mce_sched.sv",
    "rtl/mce_net.sv",
    "rtl/mce_revision.sv",
    "rtl/mce_host.sv",
    "rtl/mce_apb.sv",
    "rtl/mce_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load_dump +seed=1",
      "+test=swaps",
      "+test=edge +test_mode",
      "+test=restart",
      "+test=stall +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_min",
      "+test=reset_apb_race +seed=5",
      "+test=errors",
      "+test=table_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mce_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
