# release 1.2: release 1.1's function laid out again at both levels
# The released RTL, model and benches stay as they are. eco/*.patch and then
# lp/*.patch are applied, in name order, to a copy of them under
# build/lp/source, which 1.2's synthesis, benches and sign-off read.
LP_DIR := $(BUILD)/lp
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(ROOT)/lp/*.patch))

.PHONY: lp-source

$(KEYS)/lp_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(LP_PATCHES)

$(LP_SOURCE)/.done: $(KEYS)/lp_source.key
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)/tests
	cd $(ROOT) && cp -r $(filter-out tests/top,$(ECO_COPIED)) $(LP_SOURCE)/ && cp -r tests/top $(LP_SOURCE)/tests/
	for patch in $(LP_PATCHES); do \
		echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	! find $(LP_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

lp-source: $(LP_SOURCE)/.done

# slice
slice_lp_TOP := $(slice_TOP)
slice_lp_RTL = $(sort $(wildcard $(LP_SOURCE)/rtl/lib/*.sv) $(wildcard $(LP_SOURCE)/rtl/slice/*.sv))
slice_lp_PARAMETERS := $(slice_PARAMETERS)
slice_lp_RESETS := $(slice_RESETS)
slice_lp_SDC = $(ROOT)/constraints/slice_lp_flow.sdc
slice_lp_FLOORPLAN_FILES := $(slice_FLOORPLAN_FILES) $(ROOT)/flow/slice_lp/config.mk
slice_lp_PLACE_FILES := $(slice_PLACE_FILES) $(addprefix $(ROOT)/flow/slice_lp/,config.mk stage_start.tcl \
	global_place_end.tcl) \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/slice_ports.vcd
slice_lp_CTS_FILES := $(slice_CTS_FILES) $(addprefix $(ROOT)/flow/slice_lp/,config.mk clock_tree_start.tcl clock_tree_repair.tcl) \
	$(ROOT)/flow/common/scan_reorder.tcl $(ROOT)/tools/slice_lp_layout.mk
slice_lp_ROUTE_FILES := $(slice_ROUTE_FILES) $(addprefix $(ROOT)/flow/slice_lp/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/power_test.tcl $(ROOT)/tools/hold_missed_only.tcl
slice_lp_ECO_FILES := $(slice_ECO_FILES) $(addprefix $(ROOT)/flow/slice_lp/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/hold_missed_only.tcl
slice_lp_GDS_PREFIX := $(slice_GDS_PREFIX)

# Synthesis reads release 1.0's constraints, so that the netlist, and with
# it the outline that the floorplan derives from its area, stays 1.0's.
$(KEYS)/slice_lp_synth.key: $(LP_SOURCE)/.done
$(KEYS)/slice_lp_synth.key $(BUILD)/slice_lp/synth.v: slice_lp_SDC = $(slice_SDC)

# the post-route ECO sources the stage hooks too, which price the power test
ECO_SETTINGS += PROJECT_ROOT POWER_TEST_VCD POWER_TEST_SCOPE ENGINE_FLOW_DIR

$(eval $(call level_rules,slice_lp))
$(eval $(call layout_rules,slice_lp))

# engine
LP_SLICE_LEF := $(BUILD)/slice_lp/lgu_slice.lef
LP_SLICE_LIB_SLOW := $(BUILD)/slice_lp/lgu_slice_slow.lib
engine_lp_TOP := $(engine_TOP)
engine_lp_RTL = $(sort $(wildcard $(LP_SOURCE)/rtl/lib/*.sv) $(wildcard $(LP_SOURCE)/rtl/top/*.sv))
engine_lp_PARAMETERS := $(engine_PARAMETERS)
engine_lp_RESETS := $(engine_RESETS)
engine_lp_SDC = $(ROOT)/constraints/engine_lp_flow.sdc
engine_lp_FLOORPLAN_FILES := $(filter-out $(SLICE_LEF) $(SLICE_LIB_SLOW),$(engine_FLOORPLAN_FILES)) \
	$(ROOT)/flow/engine_lp/config.mk $(LP_SLICE_LEF) $(LP_SLICE_LIB_SLOW)
engine_lp_PLACE_FILES := $(engine_PLACE_FILES) $(addprefix $(ROOT)/flow/engine_lp/,config.mk stage_start.tcl \
	global_place_end.tcl) $(ROOT)/flow/common/enable_tree.tcl \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/engine_ports.vcd
engine_lp_CTS_FILES := $(engine_CTS_FILES) $(addprefix $(ROOT)/flow/engine_lp/,config.mk clock_tree_start.tcl \
	clock_tree_repair.tcl size_drivers.tcl) \
	$(ROOT)/flow/common/scan_reorder.tcl
engine_lp_ROUTE_FILES := $(engine_ROUTE_FILES) $(ROOT)/flow/engine_lp/global_route.tcl $(ROOT)/tools/power_test.tcl \
	$(ROOT)/tools/hold_missed_only.tcl
engine_lp_ECO_FILES := $(engine_ECO_FILES) $(ROOT)/flow/engine_lp/config.mk
engine_lp_BLOCK_LIBERTY = $(LP_SLICE_LIB_SLOW)
engine_lp_BLOCK_NETLISTS = $(BUILD)/slice_lp/final.v

$(KEYS)/engine_lp_synth.key: $(LP_SOURCE)/.done

# synthesis reads release 1.2's slice view as a library cell
$(KEYS)/engine_lp_slice_views.key: FORCE
	@$(STAMP) $@ "" $(LP_SLICE_LIB_SLOW)

$(BUILD)/engine_lp/synth.v: SLOW_LIBS += $(LP_SLICE_LIB_SLOW)
$(BUILD)/engine_lp/synth.v: $(KEYS)/engine_lp_slice_views.key

$(eval $(call level_rules,engine_lp))
$(eval $(call layout_rules,engine_lp))

# each of the engine's views reads the slice's view of its own corner
LP_ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine_lp/lgu_engine_$(corner).lib)
$(LP_ENGINE_VIEWS): $(BUILD)/engine_lp/lgu_engine_%.lib: $(BUILD)/slice_lp/lgu_slice_%.lib
$(LP_ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(BUILD)/slice_lp/lgu_slice_$*.lib

# the merge takes the slice's layout
$(BUILD)/engine_lp/final.gds: $(wildcard $(BUILD)/slice_lp/final.gds)

# the power test's VCD is made ahead of the placement that reads it
$(KEYS)/slice_lp_place.key: $(LP_DIR)/power_test/slice_ports.vcd
$(KEYS)/engine_lp_place.key: $(LP_DIR)/power_test/engine_ports.vcd

# unit benches of the register block, with release 1.2's cases
.PHONY: lp-top-benches
lp-top-benches: $(LP_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(LP_SOURCE)/rtl KIT=$(LP_SOURCE)/tb/kit \
		BENCHES=$(LP_SOURCE)/tests/top BUILD=$(LP_DIR)/top_tests
