# release 1.5: release 1.4 with the register block's status crossing mended
# eco/, lp/, sp/ and then st/ patches are applied, in name order, to a copy
# of the released RTL, model and benches under build/st/source. The slice
# is release 1.4's, read from the slice_sp build, and only the engine's top
# is laid out again.
ST_DIR := $(BUILD)/st
ST_SOURCE := $(ST_DIR)/source
ST_PATCHES = $(SP_PATCHES) $(sort $(wildcard $(ROOT)/st/*.patch))

.PHONY: st-source

$(KEYS)/st_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(ST_PATCHES)

$(ST_SOURCE)/.done: $(KEYS)/st_source.key
	rm -rf $(ST_SOURCE)
	mkdir -p $(ST_SOURCE)/tests
	cd $(ROOT) && cp -r $(filter-out tests/top,$(ECO_COPIED)) $(ST_SOURCE)/ && cp -r tests/top $(ST_SOURCE)/tests/
	for patch in $(ST_PATCHES); do \
		echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(ST_SOURCE) < $$patch || exit 1; \
	done
	! find $(ST_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

st-source: $(ST_SOURCE)/.done

# engine
engine_st_TOP := $(engine_TOP)
engine_st_RTL = $(sort $(wildcard $(ST_SOURCE)/rtl/lib/*.sv) $(wildcard $(ST_SOURCE)/rtl/top/*.sv))
engine_st_PARAMETERS := $(engine_PARAMETERS)
engine_st_RESETS := $(engine_RESETS)
engine_st_SDC = $(ROOT)/constraints/engine_st_flow.sdc
engine_st_FLOORPLAN_FILES = $(engine_sp_FLOORPLAN_FILES) $(ROOT)/flow/engine_st/config.mk
engine_st_PLACE_FILES := $(engine_sp_PLACE_FILES) $(ROOT)/flow/engine_st/config.mk
engine_st_CTS_FILES := $(engine_sp_CTS_FILES) $(ROOT)/flow/engine_st/config.mk
engine_st_ROUTE_FILES := $(engine_sp_ROUTE_FILES) $(ROOT)/flow/engine_st/config.mk
engine_st_ECO_FILES := $(engine_sp_ECO_FILES) $(ROOT)/flow/engine_st/config.mk
engine_st_BLOCK_LIBERTY = $(SP_ENGINE_SLICE_LIB_SLOW)
engine_st_BLOCK_NETLISTS = $(SP_SLICE_DIR)/final.v

$(KEYS)/engine_st_synth.key: $(ST_SOURCE)/.done

$(KEYS)/engine_st_slice_views.key: FORCE $(SP_MACRO_LIBERTY)
	@$(STAMP) $@ "$(SP_SLOW_LIBS)" $(SP_MACRO_LIBERTY) $(SP_ENGINE_SLICE_LIB_SLOW)

$(BUILD)/engine_st/synth.v: SLOW_LIBS := $(SP_SLOW_LIBS) $(SP_ENGINE_SLICE_LIB_SLOW)
$(BUILD)/engine_st/synth.v: $(KEYS)/engine_st_slice_views.key

$(KEYS)/engine_st_slice_views.key: $(SP_ENGINE_SLICE_LIB_SLOW)
$(KEYS)/engine_st_floorplan.key: $(SP_ENGINE_SLICE_LEF) $(SP_ENGINE_SLICE_LIB_SLOW) $(SP_ENGINE_SLICE_LIB_FAST)

$(eval $(call level_rules,engine_st))
$(eval $(call layout_rules,engine_st))

ST_ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine_st/lgu_engine_$(corner).lib)
$(ST_ENGINE_VIEWS): $(BUILD)/engine_st/lgu_engine_%.lib: $(SP_SLICE_DIR)/lgu_slice_%.lib
$(ST_ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(SP_SLICE_DIR)/lgu_slice_$*.lib

$(BUILD)/engine_st/final.gds: $(SP_SLICE_DIR)/final.gds $(ROOT)/eco/write_gds.py
engine_st_GDS_NO_STAMPS := 1

$(KEYS)/engine_st_place.key: $(LP_DIR)/power_test/engine_ports.vcd

# edge pin tables, which sign-off holds equal to doc/pins/engine_st
ST_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/engine_st/pins/engine_$(edge).csv)

.PHONY: st-engine-pin-tables st-engine-bumps

st-engine-pin-tables: $(ST_PIN_TABLES)

$(ST_PIN_TABLES): $(BUILD)/engine_st/pins/engine_%.csv: $(BUILD)/engine_st/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

$(ROOT)/signoff/engine_st_power.toml: $(BUILD)/engine_st/final.def $(ROOT)/scripts/bump_sources.tcl
	BUMP_DEF=$< BUMP_OUTPUT=$@ BUMP_SLICE_LEF=$(SP_ENGINE_SLICE_LEF) $(LAYOUT_SCRIPT) $(ROOT)/scripts/bump_sources.tcl

st-engine-bumps: $(ROOT)/signoff/engine_st_power.toml
