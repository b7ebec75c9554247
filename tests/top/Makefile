RTL := ../../rtl
KIT := ../../tb/kit
BUILD ?= ../../build/top_tests
VERILATOR ?= verilator

COMMON := $(RTL)/lib/lgu_sync.sv $(RTL)/lib/lgu_clock_gate.sv $(RTL)/lib/lgu_reset_bypass.sv \
	$(KIT)/ICGx1_ASAP7_75t_R.sv $(KIT)/AO22x1_ASAP7_75t_R.sv
TESTS := tb_ahb_regs tb_distributor

.PHONY: all $(TESTS)

all: $(TESTS)

tb_ahb_regs: SOURCES = $(RTL)/top/lgu_ahb_regs.sv $(RTL)/top/lgu_core_ctrl.sv
tb_distributor: SOURCES = $(RTL)/top/lgu_distributor.sv $(RTL)/top/lgu_input_buffer.sv

$(TESTS):
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $@ \
	  -Mdir $(BUILD)/$@ $(COMMON) $(SOURCES) $@.sv
	$(BUILD)/$@/V$@ | tee $(BUILD)/$@.log
	grep -q "^PASS $@" $(BUILD)/$@.log
