# release 1.2: bench run of the ports for the layout's power pricing
# Sign-off measures power on the workload, so the layout prices the stalls
# run, the only other run that streams whole tiles. The window starts where
# the core first takes weights: the first tile's base pass at full rate,
# the gather, about 1,000 cycles of its up-projection and the register
# writes that queue the second run, ahead of the starvation and
# back-pressure that the run adds later. set_power_test plays at most
# 2,048 cycles, so the window is that long.
ifeq ($(LP_SOURCE),)
$(error tools/power_test.mk needs LP_SOURCE, so it is included after flow/lp.mk)
endif

POWER_TEST_DIR := $(BUILD)/lp/power_test
POWER_TEST_RUN := +test=stalls +seed=2
POWER_TEST_CYCLES := 2048
POWER_TEST_DUMP := $(ROOT)/tests/power_test/lgu_port_dump.sv
POWER_TEST_SIMULATE = $(SIMULATOR_EXE) sim --top lgu_tb --top lgu_port_dump --seed 1 --threads 1 --build-threads 1

# read when the recipe runs, after the source copy is made
power_test_files = $(foreach folder,rtl/lib rtl/slice rtl/top,$(sort $(wildcard $(LP_SOURCE)/$(folder)/*.sv))) \
	$(LP_SOURCE)/macros/fakeregfile_64x64.sv $(sort $(wildcard $(LP_SOURCE)/tb/kit/*.sv)) \
	$(LP_SOURCE)/model/lgu_model.sv $(LP_SOURCE)/tb/lgu_tb.sv $(POWER_TEST_DUMP)

# $(call dump_ports,LEVEL) runs the bench and writes LEVEL_ports.vcd.new
# The dump is switched off at the window's end, which writes every port as
# unknown, so the file is cut at $dumpoff.
define dump_ports
	cd $(POWER_TEST_DIR) && $(POWER_TEST_SIMULATE) $(power_test_files) $(POWER_TEST_RUN) \
		+port_dump=$(1) +port_dump_file=$(POWER_TEST_DIR)/$(1)_ports.raw.vcd \
		+port_dump_cycles=$(POWER_TEST_CYCLES) > $(POWER_TEST_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(POWER_TEST_DIR)/$(1).log; echo "FAIL power test: simulation of $(1) failed"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_TEST_DIR)/$(1).log \
		|| { tail -20 $(POWER_TEST_DIR)/$(1).log; echo "FAIL power test: bench run failed, log in $(POWER_TEST_DIR)/$(1).log"; exit 1; }
	@grep '^port dump $(1):' $(POWER_TEST_DIR)/$(1).log \
		|| { echo "FAIL power test: the window of $(1) did not end"; exit 1; }
	@grep -q '^\$$dumpoff' $(POWER_TEST_DIR)/$(1)_ports.raw.vcd \
		|| { echo "FAIL power test: no end of the window in $(1)_ports.raw.vcd"; exit 1; }
	sed '/^\$$dumpoff/,$$d' $(POWER_TEST_DIR)/$(1)_ports.raw.vcd > $(POWER_TEST_DIR)/$(1)_ports.vcd.new
	@grep -q '^\$$enddefinitions' $(POWER_TEST_DIR)/$(1)_ports.vcd.new \
		&& grep -q '^\$$dumpvars' $(POWER_TEST_DIR)/$(1)_ports.vcd.new \
		|| { echo "FAIL power test: $(1)_ports.vcd has no values"; exit 1; }
	rm $(POWER_TEST_DIR)/$(1)_ports.raw.vcd
endef

$(POWER_TEST_DIR)/engine_ports.vcd $(POWER_TEST_DIR)/slice_ports.vcd &: $(LP_SOURCE)/.done $(POWER_TEST_DUMP) \
		$(ROOT)/tools/power_test.mk
	rm -rf $(POWER_TEST_DIR)
	mkdir -p $(POWER_TEST_DIR)
	$(call dump_ports,engine)
	$(call dump_ports,slice)
	mv $(POWER_TEST_DIR)/engine_ports.vcd.new $(POWER_TEST_DIR)/engine_ports.vcd
	mv $(POWER_TEST_DIR)/slice_ports.vcd.new $(POWER_TEST_DIR)/slice_ports.vcd
	ls -l $(POWER_TEST_DIR)/engine_ports.vcd $(POWER_TEST_DIR)/slice_ports.vcd

.PHONY: power-test
power-test: $(POWER_TEST_DIR)/engine_ports.vcd $(POWER_TEST_DIR)/slice_ports.vcd
