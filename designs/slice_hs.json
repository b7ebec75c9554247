{
  "top": "lgu_slice",
  "files": [
    "build/hs/source/rtl/lib/lgu_sync.sv",
    "build/hs/source/rtl/lib/lgu_clock_gate.sv",
    "build/hs/source/rtl/lib/lgu_sram_64x64.sv",
    "build/hs/source/rtl/slice/lgu_lane.sv",
    "build/hs/source/rtl/slice/lgu_rank.sv",
    "build/hs/source/rtl/slice/lgu_psum_store.sv",
    "build/hs/source/rtl/slice/lgu_slice_ctrl.sv",
    "build/hs/source/rtl/slice/lgu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lgu_tb",
    "files": [
      "build/hs/source/rtl/lib/lgu_reset_bypass.sv",
      "build/hs/source/rtl/top/lgu_input_buffer.sv",
      "build/hs/source/rtl/top/lgu_ahb_regs.sv",
      "build/hs/source/rtl/top/lgu_core_ctrl.sv",
      "build/hs/source/rtl/top/lgu_distributor.sv",
      "build/hs/source/rtl/top/lgu_spine_stage.sv",
      "build/hs/source/rtl/top/lgu_spine.sv",
      "build/hs/source/rtl/top/lgu_gather.sv",
      "build/hs/source/rtl/top/lgu_collector.sv",
      "build/hs/source/rtl/top/lgu_engine.sv",
      "build/hs/source/macros/fakeregfile_64x64.sv",
      "build/hs/source/tb/kit/ICGx1_ASAP7_75t_R.sv",
      "build/hs/source/tb/kit/AO22x1_ASAP7_75t_R.sv",
      "build/hs/source/model/lgu_model.sv",
      "build/hs/source/tb/lgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=tables +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=registers +seed=7",
      "+test=byte_writes +seed=8",
      "+test=byte_start +seed=9",
      "+test=byte_reset +seed=10",
      "+test=byte_idle +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/hs/source/model/lgu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice_hs/config.mk",
    "sdc": [
      "constraints/slice_hs_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
