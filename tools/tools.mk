SYNTHESIS_EXE ?= $(shell command -v gatesyn)
LAYOUT_EXE ?= $(shell command -v laypnr)
SIMULATOR_EXE ?= $(shell command -v poppy)
EQUIVALENCE_EXE ?= $(shell command -v eqcheck)

# synthesis of one level
# $(call synthesize,LEVEL) reads LEVEL_TOP, LEVEL_RTL, LEVEL_PARAMETERS,
# LEVEL_RESETS and LEVEL_SDC, and writes build/LEVEL/synth.v with its reports beside it.
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth/synth.log"
	@SYNTH_TOP='$($(1)_TOP)' \
	SYNTH_RTL='$($(1)_RTL)' \
	SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
	SYNTH_RESETS='$($(1)_RESETS)' \
	SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$($(1)_SDC)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_NETLIST='$(BUILD)/$(1)/synth.v.new' \
	SYNTH_REPORTS='$(BUILD)/$(1)/synth' \
	$(SYNTHESIS_EXE) $(ROOT)/tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth/synth.log || true
	@cat $(BUILD)/$(1)/synth/vt_share.rpt
	mv $(BUILD)/$(1)/synth.v.new $(BUILD)/$(1)/synth.v
endef

# layout tool for the stock flow and for the project's own scripts
ORFS_TOOL_VARIABLES = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
