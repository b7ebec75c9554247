ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/simulation.mk

RTL := $(ROOT)/rtl
KIT := $(ROOT)/tb/kit
BUILD ?= $(ROOT)/build/status_tests

SOURCES := $(RTL)/lib/lgu_sync.sv $(RTL)/lib/lgu_clock_gate.sv $(KIT)/ICGx1_ASAP7_75t_R.sv \
	$(RTL)/top/lgu_ahb_regs.sv
TESTS := tb_status_crossing

.PHONY: all $(TESTS)

all: $(TESTS)

# the verdict is the bench's own PASS line, since the run ends with $finish either way
$(TESTS):
	@mkdir -p $(BUILD)
	$(UNIT_BENCH_SIMULATE) $@ $(SOURCES) $(ROOT)/tests/status/$@.sv > $(BUILD)/$@.log 2>&1 \
		|| { tail -20 $(BUILD)/$@.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/$@.log || true
	@grep -q "^PASS $@" $(BUILD)/$@.log
