# release 1.3: release 1.2's function at a 0.833 ns core clock
# The released RTL, model and benches stay as they are. eco/*.patch,
# lp/*.patch and then hs/*.patch are applied, in name order, to a copy of
# them under build/hs/source, which 1.3's synthesis, benches and sign-off
# read.
HS_DIR := $(BUILD)/hs
HS_SOURCE := $(HS_DIR)/source
HS_PATCHES = $(LP_PATCHES) $(sort $(wildcard $(ROOT)/hs/*.patch))

.PHONY: hs-source

$(KEYS)/hs_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(HS_PATCHES)

$(HS_SOURCE)/.done: $(KEYS)/hs_source.key
	rm -rf $(HS_SOURCE)
	mkdir -p $(HS_SOURCE)/tests
	cd $(ROOT) && cp -r $(filter-out tests/top,$(ECO_COPIED)) $(HS_SOURCE)/ && cp -r tests/top $(HS_SOURCE)/tests/
	for patch in $(HS_PATCHES); do \
		echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(HS_SOURCE) < $$patch || exit 1; \
	done
	! find $(HS_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

hs-source: $(HS_SOURCE)/.done

# slice
slice_hs_TOP := $(slice_TOP)
slice_hs_RTL = $(sort $(wildcard $(HS_SOURCE)/rtl/lib/*.sv) $(wildcard $(HS_SOURCE)/rtl/slice/*.sv))
slice_hs_PARAMETERS := $(slice_PARAMETERS)
slice_hs_RESETS := $(slice_RESETS)
slice_hs_SDC = $(ROOT)/constraints/slice_hs_flow.sdc
slice_hs_FLOORPLAN_FILES := $(filter-out $(ROOT)/flow/slice/floorplan.tcl,$(slice_FLOORPLAN_FILES)) \
	$(addprefix $(ROOT)/flow/slice_hs/,config.mk floorplan.tcl)
slice_hs_PLACE_FILES := $(slice_PLACE_FILES) $(addprefix $(ROOT)/flow/slice_hs/,config.mk stage_start.tcl \
	global_place_end.tcl) \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/slice_ports.vcd
slice_hs_CTS_FILES := $(slice_CTS_FILES) $(addprefix $(ROOT)/flow/slice_hs/,config.mk clock_tree_start.tcl \
	clock_tree_repair.tcl) $(ROOT)/flow/common/scan_reorder.tcl $(ROOT)/tools/slice_hs_layout.mk
slice_hs_ROUTE_FILES := $(slice_ROUTE_FILES) $(addprefix $(ROOT)/flow/slice_hs/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/power_test.tcl $(ROOT)/tools/hold_missed_only.tcl
slice_hs_ECO_FILES := $(slice_ECO_FILES) $(addprefix $(ROOT)/flow/slice_hs/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/hold_missed_only.tcl
slice_hs_GDS_PREFIX := $(slice_GDS_PREFIX)

# Synthesis reads release 1.0's constraints, so that the netlist stays
# release 1.0's, as it did in release 1.2.
$(KEYS)/slice_hs_synth.key: $(HS_SOURCE)/.done
$(KEYS)/slice_hs_synth.key $(BUILD)/slice_hs/synth.v: slice_hs_SDC = $(slice_SDC)

$(eval $(call level_rules,slice_hs))
$(eval $(call layout_rules,slice_hs))

# engine
HS_SLICE_LEF := $(BUILD)/slice_hs/lgu_slice.lef
HS_SLICE_LIB_SLOW := $(BUILD)/slice_hs/lgu_slice_slow.lib
engine_hs_TOP := $(engine_TOP)
engine_hs_RTL = $(sort $(wildcard $(HS_SOURCE)/rtl/lib/*.sv) $(wildcard $(HS_SOURCE)/rtl/top/*.sv))
engine_hs_PARAMETERS := $(engine_PARAMETERS)
engine_hs_RESETS := $(engine_RESETS)
engine_hs_SDC = $(ROOT)/constraints/engine_hs_flow.sdc
engine_hs_FLOORPLAN_FILES := $(filter-out $(SLICE_LEF) $(SLICE_LIB_SLOW),$(engine_FLOORPLAN_FILES)) \
	$(ROOT)/flow/engine_hs/config.mk $(HS_SLICE_LEF) $(HS_SLICE_LIB_SLOW)
engine_hs_PLACE_FILES := $(engine_PLACE_FILES) $(addprefix $(ROOT)/flow/engine_hs/,config.mk stage_start.tcl \
	global_place_end.tcl) $(ROOT)/flow/common/enable_tree.tcl \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/engine_ports.vcd
engine_hs_CTS_FILES := $(engine_CTS_FILES) $(addprefix $(ROOT)/flow/engine_hs/,config.mk clock_tree_start.tcl \
	clock_tree_repair.tcl size_drivers.tcl) \
	$(ROOT)/flow/common/scan_reorder.tcl
engine_hs_ROUTE_FILES := $(engine_ROUTE_FILES) $(ROOT)/flow/engine_hs/global_route.tcl $(ROOT)/tools/power_test.tcl \
	$(ROOT)/tools/hold_missed_only.tcl
engine_hs_ECO_FILES := $(engine_ECO_FILES) $(addprefix $(ROOT)/flow/engine_hs/,config.mk global_route.tcl)
engine_hs_BLOCK_LIBERTY = $(HS_SLICE_LIB_SLOW)
engine_hs_BLOCK_NETLISTS = $(BUILD)/slice_hs/final.v

$(KEYS)/engine_hs_synth.key: $(HS_SOURCE)/.done

# synthesis reads release 1.3's slice view as a library cell
$(KEYS)/engine_hs_slice_views.key: FORCE
	@$(STAMP) $@ "" $(HS_SLICE_LIB_SLOW)

$(BUILD)/engine_hs/synth.v: SLOW_LIBS += $(HS_SLICE_LIB_SLOW)
$(BUILD)/engine_hs/synth.v: $(KEYS)/engine_hs_slice_views.key

$(eval $(call level_rules,engine_hs))
$(eval $(call layout_rules,engine_hs))

# each of the engine's views reads the slice's view of its own corner
HS_ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine_hs/lgu_engine_$(corner).lib)
$(HS_ENGINE_VIEWS): $(BUILD)/engine_hs/lgu_engine_%.lib: $(BUILD)/slice_hs/lgu_slice_%.lib
$(HS_ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(BUILD)/slice_hs/lgu_slice_$*.lib

# the merge takes the slice's layout
$(BUILD)/engine_hs/final.gds: $(wildcard $(BUILD)/slice_hs/final.gds)

# The layout prices power on release 1.2's bench run of the ports, since
# the function is the same.
$(KEYS)/slice_hs_place.key: $(LP_DIR)/power_test/slice_ports.vcd
$(KEYS)/engine_hs_place.key: $(LP_DIR)/power_test/engine_ports.vcd

# unit benches of the register block, on release 1.3's copy of the sources
.PHONY: hs-top-benches
hs-top-benches: $(HS_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(HS_SOURCE)/rtl KIT=$(HS_SOURCE)/tb/kit \
		BENCHES=$(HS_SOURCE)/tests/top BUILD=$(HS_DIR)/top_tests

# the slice's flow through global placement, as continuous integration runs it
.PHONY: hs-ci-place
hs-ci-place: $(BUILD)/slice_hs/floorplan.odb $(LP_DIR)/power_test/slice_ports.vcd
	$(slice_hs_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DATABASE=$(slice_hs_RESULTS)/3_3_place_gp.odb SDC=$(slice_hs_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	LOG_DIR=$(slice_hs_WORK)/logs/asap7/slice_hs/base \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/check_place.tcl
