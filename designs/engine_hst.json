{
  "top": "lgu_engine",
  "files": [
    "build/hst/source/rtl/lib/lgu_sync.sv",
    "build/hst/source/rtl/lib/lgu_clock_gate.sv",
    "build/hst/source/rtl/lib/lgu_sram_64x64.sv",
    "build/hst/source/rtl/lib/lgu_reset_bypass.sv",
    "build/hst/source/rtl/slice/lgu_lane.sv",
    "build/hst/source/rtl/slice/lgu_rank.sv",
    "build/hst/source/rtl/slice/lgu_psum_store.sv",
    "build/hst/source/rtl/slice/lgu_slice_ctrl.sv",
    "build/hst/source/rtl/slice/lgu_slice.sv",
    "build/hst/source/rtl/top/lgu_input_buffer.sv",
    "build/hst/source/rtl/top/lgu_ahb_regs.sv",
    "build/hst/source/rtl/top/lgu_core_ctrl.sv",
    "build/hst/source/rtl/top/lgu_distributor.sv",
    "build/hst/source/rtl/top/lgu_spine_stage.sv",
    "build/hst/source/rtl/top/lgu_spine.sv",
    "build/hst/source/rtl/top/lgu_gather.sv",
    "build/hst/source/rtl/top/lgu_collector.sv",
    "build/hst/source/rtl/top/lgu_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lgu_tb",
    "files": [
      "build/hst/source/macros/fakeregfile_64x64.sv",
      "build/hst/source/tb/kit/ICGx1_ASAP7_75t_R.sv",
      "build/hst/source/tb/kit/AO22x1_ASAP7_75t_R.sv",
      "build/hst/source/model/lgu_model.sv",
      "build/hst/source/tb/lgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=tables +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_resets +seed=5",
      "+test=both_resets +seed=6",
      "+test=registers +seed=7",
      "+test=byte_writes +seed=8",
      "+test=byte_start +seed=9",
      "+test=byte_reset +seed=10",
      "+test=byte_idle +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/hst/source/model/lgu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "lgu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine_hst/config.mk",
    "sdc": [
      "constraints/engine_hst_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
