{
  "top": "ardara_mc",
  "files": [
    "rtl/ardara_pkg.sv",
    "rtl/cache_pkg.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/addr_map.sv",
    "rtl/axi_beat_gather.sv",
    "rtl/axi_gray_pointer.sv",
    "rtl/axi_pointer_view.sv",
    "rtl/axi_reader.sv",
    "rtl/cache_engine.sv",
    "rtl/cache_lock_table.sv",
    "rtl/cache_lookup.sv",
    "rtl/cache_miss_queue.sv",
    "rtl/cache_reader.sv",
    "rtl/cache_request.sv",
    "rtl/cache_tag_walk.sv",
    "rtl/chroma_align.sv",
    "rtl/chroma_interp.sv",
    "rtl/cmd_in.sv",
    "rtl/dp_fifo.sv",
    "rtl/dp_part_sequencer.sv",
    "rtl/list_builder.sv",
    "rtl/list_search.sv",
    "rtl/list_sort.sv",
    "rtl/list_stores.sv",
    "rtl/luma_align.sv",
    "rtl/luma_interp.sv",
    "rtl/map_implicit_weights.sv",
    "rtl/pred_out.sv",
    "rtl/ref_cache.sv",
    "rtl/weight_pred.sv",
    "rtl/ardara_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ardara_tb",
    "files": [
      "tb/ardara_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit16",
      "+test=partial",
      "+test=idle",
      "+test=lists",
      "+test=random",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ardara_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ardara_mc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}