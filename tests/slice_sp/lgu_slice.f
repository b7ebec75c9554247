rtl/lib/lgu_clock_gate.sv
rtl/lib/lgu_sram_64x256.sv
rtl/slice/lgu_lane.sv
rtl/slice/lgu_rank.sv
rtl/slice/lgu_psum_store.sv
rtl/slice/lgu_slice_ctrl.sv
rtl/slice/lgu_slice.sv
macros/fakeram7_64x256.sv
tb/kit/ICGx1_ASAP7_75t_R.sv
