{
  "top": "lgu_slice",
  "files": [
    "build/sp/source/rtl/lib/lgu_sync.sv",
    "build/sp/source/rtl/lib/lgu_clock_gate.sv",
    "build/sp/source/rtl/lib/lgu_sram_64x256.sv",
    "build/sp/source/rtl/slice/lgu_lane.sv",
    "build/sp/source/rtl/slice/lgu_rank.sv",
    "build/sp/source/rtl/slice/lgu_psum_store.sv",
    "build/sp/source/rtl/slice/lgu_slice_ctrl.sv",
    "build/sp/source/rtl/slice/lgu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lgu_sp_tb",
    "files": [
      "build/sp/source/rtl/lib/lgu_reset_bypass.sv",
      "build/sp/source/rtl/top/lgu_input_buffer.sv",
      "build/sp/source/rtl/top/lgu_ahb_regs.sv",
      "build/sp/source/rtl/top/lgu_core_ctrl.sv",
      "build/sp/source/rtl/top/lgu_distributor.sv",
      "build/sp/source/rtl/top/lgu_spine_stage.sv",
      "build/sp/source/rtl/top/lgu_spine.sv",
      "build/sp/source/rtl/top/lgu_gather.sv",
      "build/sp/source/rtl/top/lgu_collector.sv",
      "build/sp/source/rtl/top/lgu_engine.sv",
      "build/sp/source/macros/fakeram7_64x256.sv",
      "build/sp/source/tb/kit/ICGx1_ASAP7_75t_R.sv",
      "build/sp/source/tb/kit/AO22x1_ASAP7_75t_R.sv",
      "build/sp/source/model/lgu_model.sv",
      "build/sp/source/tb/lgu_tb.sv",
      "tests/sp_gaps/lgu_group_gaps.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "lgu_tb.dut.u_slice0",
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
      "+test=byte_idle +seed=11",
      "+test=stalls +seed=12 +group_gaps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sp/source/model/lgu_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice_sp/config.mk",
    "sdc": [
      "constraints/slice_sp_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
