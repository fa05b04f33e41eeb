{
  "top": "magpie_tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/edge_setup.sv",
    "rtl/fill_port.sv",
    "rtl/fma_lane.sv",
    "rtl/fp_from_int.sv",
    "rtl/input_queue.sv",
    "rtl/input_stage.sv",
    "rtl/magpie_tsu.sv",
    "rtl/mem_tag_bank.sv",
    "rtl/mem_tile_bank.sv",
    "rtl/output_stage.sv",
    "rtl/plane_unit.sv",
    "rtl/rate_cache.sv",
    "rtl/recip_seed.sv",
    "rtl/reg_block.sv",
    "rtl/reg_cfg.sv",
    "rtl/reg_gpu.sv",
    "rtl/region_walker.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/view.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.800,
      "target_ns": 0.800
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
      "model/tsu_model_pkg.sv",
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_tb.sv"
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
  "model": "model/tsu_model_pkg.sv",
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
