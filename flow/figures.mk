# figures that sign-off does not measure
# Each target fails when its inputs are missing. The inputs can be given on
# the command line, for instance to measure a placed engine before it is
# routed.
include $(ROOT)/tools/simulation.mk

FIGURES_DIR := $(BUILD)/figures
FIGURE_CORNERS := slow fast
FIGURE_MODES := func shift

.PHONY: targets figures four-state four-state-rtl four-state-netlist vt-share flat-timing clock-tree \
	cell-classes figures-trial figures-cases

figures: four-state vt-share flat-timing clock-tree targets cell-classes

# four-state simulation from an all-unknown start
# FOUR_STATE_SOURCE takes the RTL, macro models and testbench from another
# copy of the sources.
FOUR_STATE_NETLISTS ?= $(BUILD)/engine/synth.v $(BUILD)/slice/synth.v
FOUR_STATE_SOURCE ?=

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(PLATFORM_DONE)
	SIMULATE='$(FOUR_STATE_SIMULATE)' CELL_MODELS='$(CELL_MODELS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	FOUR_STATE_SOURCE=$(FOUR_STATE_SOURCE) $(ROOT)/scripts/four_state.sh $(FIGURES_DIR)/four_state_rtl

four-state-netlist: $(PLATFORM_DONE)
	SIMULATE='$(FOUR_STATE_SIMULATE)' CELL_MODELS='$(CELL_MODELS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	FOUR_STATE_SOURCE=$(FOUR_STATE_SOURCE) $(ROOT)/scripts/four_state.sh $(FIGURES_DIR)/four_state_netlist \
		$(FOUR_STATE_NETLISTS)

# threshold flavors of the routed levels
VT_SHARE_SLICE ?= $(BUILD)/slice/final.def
VT_SHARE_ENGINE ?= $(BUILD)/engine/final.def

vt-share:
	tclsh $(ROOT)/scripts/vt_share.tcl $(VT_SHARE_SLICE) $(VT_SHARE_ENGINE)

# floorplan, utilization, channel and scan targets of the routed levels
# CHECK_DEF_slice or CHECK_DEF_engine takes another DEF of a level.
targets: $(foreach level,slice engine,targets-$(level))
targets-%: $(PLATFORM_DONE)
	@mkdir -p $(FIGURES_DIR)
	@CHECK_LEVEL=$* CHECK_DEF=$(or $(CHECK_DEF_$*),$(BUILD)/$*/final.def) CHECK_STITCHED=1 \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl > $(FIGURES_DIR)/targets_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|fail|FAIL)' $(FIGURES_DIR)/targets_$*.log; \
	[ $$status = 0 ] || { tail -3 $(FIGURES_DIR)/targets_$*.log; exit 1; }

# flat engine in each mode and corner
# Parasitics come from sign-off's extraction of each level, else from the
# flow's final report.
FLAT_ENGINE_NETLIST ?= $(BUILD)/engine/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/slice/final.v
# sign-off names its extraction by the kit's corner (SS, FF)
spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(1)))
flat_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(call spef_corner,$(2)).spef) \
	$(wildcard $(BUILD)/flow_$(1)/results/asap7/$(1)/base/6_final.spef) missing-$(1)-$(2).spef)
# FLAT_SDC_func or FLAT_SDC_shift takes another copy of a mode's constraints
flat_inputs = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_ENGINE_SPEF=$(or $(FLAT_ENGINE_SPEF),$(call flat_spef,engine,$(2))) \
	FLAT_SLICE_SPEF=$(or $(FLAT_SLICE_SPEF),$(call flat_spef,slice,$(2)))

# The router's timer gave 8 ps less setup slack than OpenSTA inside one
# slice on the same files. It stays the default because it is the faster
# and the more pessimistic. FLAT_TIMER="sta -no_init -exit" gives OpenSTA's.
FLAT_TIMER ?= $(LAYOUT_SCRIPT)

# $(call flat_run,SCRIPT,MODE,CORNER,LOG) runs one session and keeps its log.
define flat_run
	@mkdir -p $(FIGURES_DIR)
	@$(call flat_inputs,$(2),$(3)) $(FLAT_TIMER) $(ROOT)/scripts/$(1).tcl > $(FIGURES_DIR)/$(4).log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|PATH|scan enable|parasitics:|[0-9]+ sinks|latest|earliest)' $(FIGURES_DIR)/$(4).log; \
	if [ $$status != 0 ]; then \
		grep -q '^FAIL' $(FIGURES_DIR)/$(4).log || tail -5 $(FIGURES_DIR)/$(4).log; \
		echo "see $(FIGURES_DIR)/$(4).log"; \
	fi; \
	exit $$status
endef

flat-timing: $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),flat-timing-$(mode)-$(corner)))
flat-timing-%: $(PLATFORM_DONE)
	$(call flat_run,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing_$*)

clock-tree: $(foreach corner,$(FIGURE_CORNERS),clock-tree-$(corner))
clock-tree-%: $(PLATFORM_DONE)
	$(call flat_run,clock_tree,func,$*,clock_tree_$*)

# cells added by the layout to each level's synthesized netlist
CELL_CLASSES_LEVELS := engine slice

cell-classes: $(foreach level,$(CELL_CLASSES_LEVELS),cell-classes-$(level))
cell-classes-%:
	@mkdir -p $(FIGURES_DIR)
	@CLASSES_DATABASE=$(BUILD)/$*/final.odb CLASSES_NETLIST=$(BUILD)/$*/synth.v \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/cell_classes.tcl > $(FIGURES_DIR)/cell_classes_$*.log 2>&1 \
		|| { grep '^FAIL' $(FIGURES_DIR)/cell_classes_$*.log || tail -5 $(FIGURES_DIR)/cell_classes_$*.log; exit 1; }
	@sed -n '/^class /,/^not counted: fillers/p;/^PASS/p' $(FIGURES_DIR)/cell_classes_$*.log

# trial files from the engine's latest database
# Netlist and parasitics estimated from placement stand in for the routed
# engine, so the figures they give are estimates.
TRIAL_DATABASE ?= $(lastword $(wildcard $(BUILD)/engine/place.odb $(BUILD)/engine/cts.odb))
TRIAL_DIR := $(FIGURES_DIR)/trial

figures-trial: $(PLATFORM_DONE)
	@mkdir -p $(TRIAL_DIR)
	DATABASE=$(TRIAL_DATABASE) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBERTY=$(SLICE_LIB_SLOW) \
	NETLIST=$(TRIAL_DIR)/engine.v SPEF=$(TRIAL_DIR)/engine.spef \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/flat_timing_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 \
		|| { tail -5 $(TRIAL_DIR)/trial.log; exit 1; }
	$(MAKE) --no-print-directory -k flat-timing clock-tree FIGURES_DIR=$(TRIAL_DIR) \
		FLAT_ENGINE_NETLIST=$(TRIAL_DIR)/engine.v FLAT_ENGINE_SPEF=$(TRIAL_DIR)/engine.spef

# bad inputs, each of which its script must refuse
# The scan shift case has a clocked spare flop off the chains, which must
# be counted.
scan_shift_case = VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	$(ROOT)/flow/common/scan_shift.sh $(ROOT)/tests/cases/scan_shift_clocked_spare.v \
	$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(FIGURES_DIR)/cases/scan_shift

figures-cases: $(PLATFORM_DONE)
	@mkdir -p $(FIGURES_DIR)/cases
	! tclsh $(ROOT)/scripts/vt_share.tcl $(ROOT)/tests/cases/vt_share_unknown_cell.v $(VT_SHARE_ENGINE) \
		> $(FIGURES_DIR)/cases/vt_share.log 2>&1
	grep -q "neither a kit cell" $(FIGURES_DIR)/cases/vt_share.log
	! SIMULATE='$(FOUR_STATE_SIMULATE)' CELL_MODELS='$(CELL_MODELS)' PLATFORM_DIR=$(PLATFORM_DIR) $(ROOT)/scripts/four_state.sh \
		$(FIGURES_DIR)/cases/four_state $(ROOT)/tests/cases/four_state_unreset_engine.sv \
		> $(FIGURES_DIR)/cases/four_state.log 2>&1
	grep -q 'wgt_ready is unknown' $(FIGURES_DIR)/cases/four_state.log
	! $(call flat_inputs,func,slow) FLAT_SLICE_SPEF=$(ROOT)/tests/cases/flat_timing_one_net.spef \
		FLAT_ENGINE_NETLIST=$(firstword $(wildcard $(FLAT_ENGINE_NETLIST)) $(TRIAL_DIR)/engine.v) \
		FLAT_ENGINE_SPEF=$(or $(FLAT_ENGINE_SPEF),$(firstword $(wildcard $(call flat_spef,engine,slow)) $(TRIAL_DIR)/engine.spef)) \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/flat_timing.tcl > $(FIGURES_DIR)/cases/flat_timing.log 2>&1
	grep -q "^FAIL flat_timing: loaded nets without parasitics" $(FIGURES_DIR)/cases/flat_timing.log
	! $(call flat_inputs,func,slow) FLAT_ENGINE_NETLIST=$(ROOT)/tests/cases/clock_tree_no_slices.v \
		FLAT_ENGINE_SPEF=$(ROOT)/tests/cases/flat_timing_one_net.spef \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/clock_tree.tcl > $(FIGURES_DIR)/cases/clock_tree.log 2>&1
	grep -q "^FAIL clock_tree: 0 slice instances" $(FIGURES_DIR)/cases/clock_tree.log
	! CLASSES_DATABASE=$(BUILD)/slice/final.odb CLASSES_NETLIST=$(ROOT)/tests/cases/cell_classes_split_line.v \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/cell_classes.tcl > $(FIGURES_DIR)/cases/cell_classes.log 2>&1
	grep -q "^FAIL cell_classes: cannot parse line" $(FIGURES_DIR)/cases/cell_classes.log
	! $(scan_shift_case) > $(FIGURES_DIR)/cases/scan_shift.log 2>&1
	grep -q "^FAIL chains hold 40 flops, the netlist has 41" $(FIGURES_DIR)/cases/scan_shift.log
	! CHAIN_LIST=$(ROOT)/tests/cases/scan_shift_chains.txt $(scan_shift_case) > $(FIGURES_DIR)/cases/scan_shift_list.log 2>&1
	grep -q "^FAIL chain 39: 1 flops, .* lists 2" $(FIGURES_DIR)/cases/scan_shift_list.log
	! CHECK_LEVEL=slice CHECK_DEF=$(ROOT)/tests/cases/check_targets_clocked_spare.def CHECK_STITCHED=1 \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl > $(FIGURES_DIR)/cases/check_targets.log 2>&1
	grep -q "^fail scan_chains: lengths 1 1 1 1 for 5 scan flops" $(FIGURES_DIR)/cases/check_targets.log
	! $(call flat_inputs,shift,slow) FLAT_SDC=$(ROOT)/tests/cases/flat_timing_shift.sdc \
		FLAT_ENGINE_NETLIST=$(ROOT)/tests/cases/flat_timing_clocked_spare.v \
		FLAT_ENGINE_SPEF=$(ROOT)/tests/cases/flat_timing_clocked_spare.spef \
		FLAT_SLICE_NETLIST=$(ROOT)/tests/cases/flat_timing_slice.v FLAT_SLICE_SPEF=$(ROOT)/tests/cases/flat_timing_slice.spef \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/flat_timing.tcl > $(FIGURES_DIR)/cases/flat_timing_spare.log 2>&1
	grep -q "^FAIL flat_timing: shift at slow leaves 1 scan enable pins untimed" $(FIGURES_DIR)/cases/flat_timing_spare.log
	@echo "every bad input was refused"
