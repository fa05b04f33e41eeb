{
  "top": "magpie_tsu",
  "files": [
    "build/eco/rate_limit/src/rtl/tsu_pkg.sv",
    "build/eco/rate_limit/src/rtl/clock_gate.sv",
    "build/eco/rate_limit/src/rtl/edge_setup.sv",
    "build/eco/rate_limit/src/rtl/fill_port.sv",
    "build/eco/rate_limit/src/rtl/fma_lane.sv",
    "build/eco/rate_limit/src/rtl/fp_from_int.sv",
    "build/eco/rate_limit/src/rtl/input_queue.sv",
    "build/eco/rate_limit/src/rtl/input_stage.sv",
    "build/eco/rate_limit/src/rtl/magpie_tsu.sv",
    "build/eco/rate_limit/src/rtl/mem_tag_bank.sv",
    "build/eco/rate_limit/src/rtl/mem_tile_bank.sv",
    "build/eco/rate_limit/src/rtl/output_stage.sv",
    "build/eco/rate_limit/src/rtl/plane_unit.sv",
    "build/eco/rate_limit/src/rtl/rate_cache.sv",
    "build/eco/rate_limit/src/rtl/recip_seed.sv",
    "build/eco/rate_limit/src/rtl/reg_block.sv",
    "build/eco/rate_limit/src/rtl/reg_cfg.sv",
    "build/eco/rate_limit/src/rtl/reg_gpu.sv",
    "build/eco/rate_limit/src/rtl/region_walker.sv",
    "build/eco/rate_limit/src/rtl/reset_sync.sv",
    "build/eco/rate_limit/src/rtl/sync_2ff.sv",
    "build/eco/rate_limit/src/rtl/view.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "build/eco/rate_limit/src/model/tsu_model_pkg.sv",
      "build/eco/rate_limit/src/tb/tsu_tb_pkg.sv",
      "build/eco/rate_limit/src/tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cache",
      "+test=config",
      "+test=degenerate",
      "+test=gpu_reset",
      "+test=cfg_reset",
      "+test=regs",
      "+test=rescale",
      "+test=runs",
      "+test=limit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/rate_limit/src/model/tsu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/magpie_tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walker0_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
