ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

RTL := $(ROOT)/rtl
KIT := $(ROOT)/tb/kit
BENCHES := $(ROOT)/tests/top
BUILD ?= $(ROOT)/build/top_tests

COMMON := $(RTL)/lib/lgu_sync.sv $(RTL)/lib/lgu_clock_gate.sv $(RTL)/lib/lgu_reset_bypass.sv \
	$(KIT)/ICGx1_ASAP7_75t_R.sv $(KIT)/AO22x1_ASAP7_75t_R.sv
TESTS := tb_ahb_regs tb_distributor

.PHONY: all $(TESTS)

all: $(TESTS)

tb_ahb_regs: SOURCES = $(RTL)/top/lgu_ahb_regs.sv $(RTL)/top/lgu_core_ctrl.sv
tb_distributor: SOURCES = $(RTL)/top/lgu_distributor.sv $(RTL)/top/lgu_input_buffer.sv

# The verdict is the bench's own PASS line, because a bench that counts
# errors still ends with $finish and a zero exit.
$(TESTS):
	@mkdir -p $(BUILD)
	$(UNIT_BENCH_SIMULATE) $@ $(COMMON) $(SOURCES) $(BENCHES)/$@.sv > $(BUILD)/$@.log 2>&1 \
		|| { tail -20 $(BUILD)/$@.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO)' $(BUILD)/$@.log || true
	@grep -q "^PASS $@" $(BUILD)/$@.log
