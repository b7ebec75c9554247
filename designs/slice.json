{
  "top": "lgu_slice",
  "files": [
    "rtl/lib/lgu_sync.sv",
    "rtl/lib/lgu_clock_gate.sv",
    "rtl/lib/lgu_sram_64x64.sv",
    "rtl/slice/lgu_lane.sv",
    "rtl/slice/lgu_rank.sv",
    "rtl/slice/lgu_psum_store.sv",
    "rtl/slice/lgu_slice_ctrl.sv",
    "rtl/slice/lgu_slice.sv"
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
    "top": "lgu_tb",
    "files": [
      "rtl/lib/lgu_reset_bypass.sv",
      "rtl/top/lgu_input_buffer.sv",
      "rtl/top/lgu_ahb_regs.sv",
      "rtl/top/lgu_core_ctrl.sv",
      "rtl/top/lgu_distributor.sv",
      "rtl/top/lgu_spine_stage.sv",
      "rtl/top/lgu_spine.sv",
      "rtl/top/lgu_gather.sv",
      "rtl/top/lgu_collector.sv",
      "rtl/top/lgu_engine.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/kit/ICGx1_ASAP7_75t_R.sv",
      "tb/kit/AO22x1_ASAP7_75t_R.sv",
      "model/lgu_model.sv",
      "tb/lgu_tb.sv"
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
      "+test=registers +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lgu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
