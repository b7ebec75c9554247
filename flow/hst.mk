# release 1.6: release 1.3 with the register block's status crossing mended
# eco/ and lp/ patches, then st/ patches, are applied, in name order, to a
# copy of the released RTL, model and benches under build/hst/source. The
# slice is release 1.3's, read from the slice_hs build, and only the
# engine's top is laid out again.
HST_DIR := $(BUILD)/hst
HST_SOURCE := $(HST_DIR)/source
HST_PATCHES = $(HS_PATCHES) $(sort $(wildcard $(ROOT)/st/*.patch))
HST_FIGURES := $(HST_DIR)/figures

.PHONY: hst-source hst-pin-tables hst-top-benches

$(KEYS)/hst_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(HST_PATCHES)

$(HST_SOURCE)/.done: $(KEYS)/hst_source.key
	rm -rf $(HST_SOURCE)
	mkdir -p $(HST_SOURCE)/tests
	cd $(ROOT) && cp -r $(filter-out tests/top,$(ECO_COPIED)) $(HST_SOURCE)/ && cp -r tests/top $(HST_SOURCE)/tests/
	for patch in $(HST_PATCHES); do \
		echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(HST_SOURCE) < $$patch || exit 1; \
	done
	! find $(HST_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

hst-source: $(HST_SOURCE)/.done

# engine
engine_hst_TOP := $(engine_TOP)
engine_hst_RTL = $(sort $(wildcard $(HST_SOURCE)/rtl/lib/*.sv) $(wildcard $(HST_SOURCE)/rtl/top/*.sv))
engine_hst_PARAMETERS := $(engine_PARAMETERS)
engine_hst_RESETS := $(engine_RESETS)
engine_hst_SDC = $(ROOT)/constraints/engine_hst_flow.sdc
engine_hst_FLOORPLAN_FILES := $(engine_hs_FLOORPLAN_FILES) $(ROOT)/flow/engine_hst/config.mk
engine_hst_PLACE_FILES := $(engine_hs_PLACE_FILES) $(ROOT)/flow/engine_hst/config.mk
engine_hst_CTS_FILES := $(engine_hs_CTS_FILES) $(ROOT)/flow/engine_hst/config.mk
engine_hst_ROUTE_FILES := $(engine_hs_ROUTE_FILES) $(ROOT)/flow/engine_hst/config.mk \
	$(ROOT)/flow/engine_sp/global_route.tcl
engine_hst_ECO_FILES := $(engine_hs_ECO_FILES) $(ROOT)/flow/engine_hst/config.mk \
	$(ROOT)/flow/engine_sp/global_route.tcl $(ROOT)/flow/common/extract_rcx.tcl
engine_hst_BLOCK_LIBERTY = $(HS_SLICE_LIB_SLOW)
engine_hst_BLOCK_NETLISTS = $(BUILD)/slice_hs/final.v

$(KEYS)/engine_hst_synth.key: $(HST_SOURCE)/.done

$(KEYS)/engine_hst_slice_views.key: FORCE
	@$(STAMP) $@ "" $(HS_SLICE_LIB_SLOW)

$(BUILD)/engine_hst/synth.v: SLOW_LIBS += $(HS_SLICE_LIB_SLOW)
$(BUILD)/engine_hst/synth.v: $(KEYS)/engine_hst_slice_views.key

$(eval $(call level_rules,engine_hst))
$(eval $(call layout_rules,engine_hst))

HST_ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine_hst/lgu_engine_$(corner).lib)
$(HST_ENGINE_VIEWS): $(BUILD)/engine_hst/lgu_engine_%.lib: $(BUILD)/slice_hs/lgu_slice_%.lib
$(HST_ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(BUILD)/slice_hs/lgu_slice_$*.lib

# the merged file is written again without time stamps, so that the
# release's checksum holds on a rebuild
$(BUILD)/engine_hst/final.gds: $(wildcard $(BUILD)/slice_hs/final.gds) $(ROOT)/eco/write_gds.py
engine_hst_GDS_NO_STAMPS := 1

$(KEYS)/engine_hst_place.key: $(LP_DIR)/power_test/engine_ports.vcd

# edge pin tables, which sign-off holds equal to doc/pins
HST_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/engine_hst/pins/engine_$(edge).csv)

hst-pin-tables: $(HST_PIN_TABLES)

$(HST_PIN_TABLES): $(BUILD)/engine_hst/pins/engine_%.csv: $(BUILD)/engine_hst/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

# unit benches of the register block, the released ones and the status bench
hst-top-benches: $(HST_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(HST_SOURCE)/rtl KIT=$(HST_SOURCE)/tb/kit \
		BENCHES=$(HST_SOURCE)/tests/top BUILD=$(HST_DIR)/top_tests
	$(MAKE) --no-print-directory -C $(ROOT)/tests/status RTL=$(HST_SOURCE)/rtl KIT=$(HST_SOURCE)/tb/kit \
		BUILD=$(HST_DIR)/status_tests
