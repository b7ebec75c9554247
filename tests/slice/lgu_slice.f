rtl/lib/lgu_clock_gate.sv
rtl/lib/lgu_sram_64x64.sv
rtl/slice/lgu_lane.sv
rtl/slice/lgu_rank.sv
rtl/slice/lgu_psum_store.sv
rtl/slice/lgu_slice_ctrl.sv
rtl/slice/lgu_slice.sv
macros/fakeregfile_64x64.sv
tb/kit/ICGx1_ASAP7_75t_R.sv
tests/slice/lgu_slice_tb.sv
