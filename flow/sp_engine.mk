# release 1.4: the engine on the single-port slice
# The top's RTL is release 1.2's, read from the derivative's copy of the
# sources. The slice's abstract, views, netlist and layout come from the
# slice_sp build. SP_SLICE_DIR can name another folder with the same files.
SP_SLICE_DIR ?= $(BUILD)/slice_sp
export SP_SLICE_DIR
SP_ENGINE_SLICE_LEF = $(SP_SLICE_DIR)/lgu_slice.lef
SP_ENGINE_SLICE_LIB_SLOW = $(SP_SLICE_DIR)/lgu_slice_slow.lib
SP_ENGINE_SLICE_LIB_FAST = $(SP_SLICE_DIR)/lgu_slice_fast.lib

engine_sp_TOP := $(engine_TOP)
engine_sp_RTL = $(sort $(wildcard $(SP_SOURCE)/rtl/lib/*.sv) $(wildcard $(SP_SOURCE)/rtl/top/*.sv))
engine_sp_PARAMETERS := $(engine_PARAMETERS)
engine_sp_RESETS := $(engine_RESETS)
engine_sp_SDC = $(ROOT)/constraints/engine_sp_flow.sdc
engine_sp_FLOORPLAN_FILES = $(filter-out $(SLICE_LEF) $(SLICE_LIB_SLOW),$(engine_FLOORPLAN_FILES)) \
	$(addprefix $(ROOT)/flow/engine_sp/,config.mk pins.tcl) $(SP_ENGINE_SLICE_LEF) $(SP_ENGINE_SLICE_LIB_SLOW) \
	$(SP_ENGINE_SLICE_LIB_FAST)
engine_sp_PLACE_FILES := $(engine_PLACE_FILES) $(ROOT)/flow/engine_sp/config.mk \
	$(addprefix $(ROOT)/flow/engine_lp/,stage_start.tcl global_place_end.tcl) $(ROOT)/flow/common/enable_tree.tcl \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/engine_ports.vcd
engine_sp_CTS_FILES := $(engine_CTS_FILES) $(addprefix $(ROOT)/flow/engine_sp/,config.mk clock_tree_start.tcl) \
	$(addprefix $(ROOT)/flow/engine_lp/,clock_tree_repair.tcl size_drivers.tcl) \
	$(ROOT)/flow/common/scan_reorder.tcl
engine_sp_ROUTE_FILES := $(engine_ROUTE_FILES) $(addprefix $(ROOT)/flow/engine_sp/,config.mk global_route.tcl) \
	$(ROOT)/tools/power_test.tcl $(ROOT)/tools/hold_missed_only.tcl
engine_sp_ECO_FILES := $(engine_ECO_FILES) $(addprefix $(ROOT)/flow/engine_sp/,config.mk global_route.tcl) \
	$(ROOT)/flow/common/extract_rcx.tcl
engine_sp_BLOCK_LIBERTY = $(SP_ENGINE_SLICE_LIB_SLOW)
engine_sp_BLOCK_NETLISTS = $(SP_SLICE_DIR)/final.v

$(KEYS)/engine_sp_synth.key: $(SP_SOURCE)/.done

# Synthesis reads the derivative's libraries, with the slice's view as a
# library cell.
$(KEYS)/engine_sp_slice_views.key: FORCE $(SP_MACRO_LIBERTY)
	@$(STAMP) $@ "$(SP_SLOW_LIBS)" $(SP_MACRO_LIBERTY) $(SP_ENGINE_SLICE_LIB_SLOW)

$(BUILD)/engine_sp/synth.v: SLOW_LIBS := $(SP_SLOW_LIBS) $(SP_ENGINE_SLICE_LIB_SLOW)
$(BUILD)/engine_sp/synth.v: $(KEYS)/engine_sp_slice_views.key

# The keys hash the slice's views, so they are made first.
$(KEYS)/engine_sp_slice_views.key: $(SP_ENGINE_SLICE_LIB_SLOW)
$(KEYS)/engine_sp_floorplan.key: $(SP_ENGINE_SLICE_LEF) $(SP_ENGINE_SLICE_LIB_SLOW) $(SP_ENGINE_SLICE_LIB_FAST)

$(eval $(call level_rules,engine_sp))
$(eval $(call layout_rules,engine_sp))

# each of the engine's views reads the slice's view of its own corner
SP_ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine_sp/lgu_engine_$(corner).lib)
$(SP_ENGINE_VIEWS): $(BUILD)/engine_sp/lgu_engine_%.lib: $(SP_SLICE_DIR)/lgu_slice_%.lib
$(SP_ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(SP_SLICE_DIR)/lgu_slice_$*.lib

# the merge takes the slice's layout, and the merged file is written again
# without time stamps, so that the release's checksum holds on a rebuild
$(BUILD)/engine_sp/final.gds: $(SP_SLICE_DIR)/final.gds $(ROOT)/eco/write_gds.py
engine_sp_GDS_NO_STAMPS := 1

# the layout prices power on release 1.2's bench run of the ports
$(KEYS)/engine_sp_place.key: $(LP_DIR)/power_test/engine_ports.vcd

# edge pin tables, which sign-off holds equal to doc/pins/engine_sp
SP_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/engine_sp/pins/engine_$(edge).csv)

.PHONY: sp-engine-pin-tables sp-engine-scan sp-engine-trial sp-engine-flat sp-engine-flat-timing sp-engine-targets \
	sp-engine-clock-tree

sp-engine-pin-tables: $(SP_PIN_TABLES)

$(SP_PIN_TABLES): $(BUILD)/engine_sp/pins/engine_%.csv: $(BUILD)/engine_sp/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

# scan shift, with every top chain as long as the layout's chain file lists
SP_ENGINE_FIGURES := $(BUILD)/engine_sp/figures

sp-engine-scan: $(PLATFORM_DONE) $(SP_SOURCE)/.done $(BUILD)/engine_sp/final.odb
	@mkdir -p $(SP_ENGINE_FIGURES)
	VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	CHAIN_LIST=$(BUILD)/engine_sp/scan_chains.txt MACRO_MODELS=$(SP_SOURCE)/macros/fakeram7_64x256.sv \
		$(ROOT)/flow/common/scan_shift.sh $(BUILD)/engine_sp/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(SP_ENGINE_FIGURES)/scan_shift $(engine_sp_BLOCK_NETLISTS) \
		> $(SP_ENGINE_FIGURES)/scan_shift.log 2>&1 || { tail -20 $(SP_ENGINE_FIGURES)/scan_shift.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(SP_ENGINE_FIGURES)/scan_shift.log

# flat timing and clock tree of the whole engine
# SP_FLAT_STAGE=routed reads both levels' final netlists and parasitics.
# SP_FLAT_STAGE=placed reads netlists and parasitics estimated from each
# level's latest database (the slice's placement, the engine's placement or
# tree), written by sp-engine-trial, so its figures are estimates.
# SP_FLAT_SLICE_SPEF names the routed slice's parasitics where they do not
# lie in its sign-off or flow folders.
SP_FLAT_STAGE ?= routed
SP_TRIAL_DIR := $(SP_ENGINE_FIGURES)/trial
SP_TRIAL_ENGINE ?= $(lastword $(wildcard $(BUILD)/engine_sp/place.odb $(BUILD)/engine_sp/cts.odb))
SP_TRIAL_SLICE ?= $(lastword $(wildcard $(SP_SLICE_DIR)/place.odb $(SP_SLICE_DIR)/cts.odb))

sp-engine-trial: $(PLATFORM_DONE)
	@mkdir -p $(SP_TRIAL_DIR)
	DATABASE=$(SP_TRIAL_SLICE) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBERTY=$(SP_MACRO_LIBERTY) TRIAL_LAYERS='M2-M6 M2-M6' \
	NETLIST=$(SP_TRIAL_DIR)/slice.v SPEF=$(SP_TRIAL_DIR)/slice.spef \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/flat_timing_trial.tcl > $(SP_TRIAL_DIR)/slice.log 2>&1 \
		|| { tail -5 $(SP_TRIAL_DIR)/slice.log; exit 1; }
	DATABASE=$(SP_TRIAL_ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBERTY=$(SP_ENGINE_SLICE_LIB_SLOW) TRIAL_LAYERS='M2-M7 M6-M7' \
	NETLIST=$(SP_TRIAL_DIR)/engine.v SPEF=$(SP_TRIAL_DIR)/engine.spef \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/flat_timing_trial.tcl > $(SP_TRIAL_DIR)/engine.log 2>&1 \
		|| { tail -5 $(SP_TRIAL_DIR)/engine.log; exit 1; }
	@echo "trial netlists and parasitics of $(SP_TRIAL_SLICE) and $(SP_TRIAL_ENGINE) in $(SP_TRIAL_DIR)"

sp_flat_folder = $(if $(filter placed,$(SP_FLAT_STAGE)),$(SP_TRIAL_DIR),$(SP_ENGINE_FIGURES))
sp_flat_inputs = FIGURES_DIR=$(sp_flat_folder) FLAT_MACRO_LIBERTY=$(SP_MACRO_LIBERTY) \
	FLAT_SDC_func=$(ROOT)/constraints/engine_sp_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/engine_sp_shift.sdc \
	$(if $(filter placed,$(SP_FLAT_STAGE)), \
		FLAT_ENGINE_NETLIST=$(SP_TRIAL_DIR)/engine.v FLAT_SLICE_NETLIST=$(SP_TRIAL_DIR)/slice.v \
		FLAT_ENGINE_SPEF=$(SP_TRIAL_DIR)/engine.spef FLAT_SLICE_SPEF=$(SP_TRIAL_DIR)/slice.spef, \
		FLAT_ENGINE_NETLIST=$(BUILD)/engine_sp/final.v FLAT_SLICE_NETLIST=$(SP_SLICE_DIR)/final.v \
		FLAT_ENGINE_SPEF=$(call flat_spef,engine_sp,$(1)) \
		FLAT_SLICE_SPEF=$(or $(SP_FLAT_SLICE_SPEF),$(call flat_spef,slice_sp,$(1))))

SP_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),sp-engine-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),sp-engine-clock-tree-$(corner))

sp-engine-flat: sp-engine-flat-timing sp-engine-clock-tree
sp-engine-flat-timing: $(filter sp-engine-flat-timing-%,$(SP_FLAT_FIGURES))
sp-engine-clock-tree: $(filter sp-engine-clock-tree-%,$(SP_FLAT_FIGURES))

$(SP_FLAT_FIGURES): sp-engine-%:
	@$(MAKE) --no-print-directory $* $(call sp_flat_inputs,$(lastword $(subst -, ,$*)))

# pictures of the placed and routed engine
$(BUILD)/engine_sp/placed.png: $(BUILD)/engine_sp/place.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ EXTRA_LEFS='$(SP_ENGINE_SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

$(BUILD)/engine_sp/routed.png: $(BUILD)/engine_sp/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$@ EXTRA_LEFS='$(SP_ENGINE_SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

# feed points of the bump model, from the routed M9 straps
# The bumps are release 1.0's grid, which covers the larger outline only
# with points of its own.
$(ROOT)/signoff/engine_sp_power.toml: $(BUILD)/engine_sp/final.def $(ROOT)/scripts/bump_sources.tcl
	BUMP_DEF=$< BUMP_OUTPUT=$@ BUMP_SLICE_LEF=$(SP_ENGINE_SLICE_LEF) $(LAYOUT_SCRIPT) $(ROOT)/scripts/bump_sources.tcl

.PHONY: sp-engine-bumps
sp-engine-bumps: $(ROOT)/signoff/engine_sp_power.toml

# floorplan, layer, pin, channel and scan targets of the routed engine
sp-engine-targets: $(PLATFORM_DONE)
	@mkdir -p $(SP_ENGINE_FIGURES)
	@CHECK_LEVEL=engine CHECK_DEF=$(BUILD)/engine_sp/final.def CHECK_STITCHED=1 CHECK_SLICE_LEF=$(SP_ENGINE_SLICE_LEF) \
	CHECK_CONFIG='$(addprefix $(ROOT)/flow/,engine/config.mk engine/route.mk engine_sp/config.mk)' \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl > $(SP_ENGINE_FIGURES)/targets_engine.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|fail|FAIL)' $(SP_ENGINE_FIGURES)/targets_engine.log; \
	[ $$status = 0 ] || { tail -3 $(SP_ENGINE_FIGURES)/targets_engine.log; exit 1; }
