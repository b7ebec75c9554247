# release 1.5: sign-off, own figures and hand-off
# The slice is release 1.4's, so its sign-off, figures and hand-off are
# release 1.4's. The figures here are those of the new engine.
ST_FIGURES := $(ST_DIR)/figures

.PHONY: build-1.5 signoff-st st-figures st-flat-timing st-clock-tree st-vt-share st-top-power st-targets \
	st-macro-count st-scan st-four-state st-port-arrival st-figures-cases handoff-st check-views-st

signoff-inputs: st-source

signoff-builds: build-1.5

build-1.5: build-1.4-slice
	$(MAKE) --no-print-directory -j 1 engine_st-final engine_st-views st-engine-pin-tables st-engine-bumps

signoff-st: signoff-engine_sp
	$(MAKE) --no-print-directory -j 1 engine_st-final engine_st-views st-engine-pin-tables st-engine-bumps
	$(SIGNOFF) run signoff/engine_st.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off
# The slice's hand-off is release 1.4's.
$(eval $(call handoff_rules,engine_st,,engine_st,1.5))

$(foreach corner,$(HANDOFF_CORNERS),$(engine_st_HANDOFF)/lgu_engine_$(corner).lib): \
	$(engine_st_HANDOFF)/lgu_engine_%.lib: $(slice_sp_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$(engine_st_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_sp_HANDOFF)/lgu_slice_$*.lib

$(engine_st_HANDOFF)/engine_%.csv: $(BUILD)/engine_st/pins/engine_%.csv
	@mkdir -p $(@D)
	cp $< $@

$(engine_st_HANDOFF)/scan_chains.txt: $(KEYS)/handoff_engine_st.key
	@mkdir -p $(@D)
	cp $(BUILD)/engine_st/scan_chains.txt $@

$(engine_st_HANDOFF)/MANIFEST.txt: $(engine_st_HANDOFF)/scan_chains.txt \
	$(foreach edge,$(PIN_EDGES),$(engine_st_HANDOFF)/engine_$(edge).csv)

handoff-st: handoff-slice_sp handoff-engine_st check-views-st

handoff: handoff-st

# own figures of the engine
st-figures: st-flat-timing st-clock-tree st-vt-share st-top-power st-targets st-macro-count st-scan \
	st-four-state st-port-arrival

# flat engine on sign-off's extraction of both levels
ST_FLAT := FIGURES_DIR=$(ST_FIGURES) FLAT_MACRO_LIBERTY=$(SP_MACRO_LIBERTY) \
	FLAT_ENGINE_NETLIST=$(BUILD)/engine_st/final.v FLAT_SLICE_NETLIST=$(BUILD)/slice_sp/final.v \
	FLAT_SDC_func=$(ROOT)/constraints/engine_st_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/engine_st_shift.sdc

ST_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),st-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),st-clock-tree-$(corner))

st-flat-timing: $(filter st-flat-timing-%,$(ST_FLAT_FIGURES))
st-clock-tree: $(filter st-clock-tree-%,$(ST_FLAT_FIGURES))

$(ST_FLAT_FIGURES): st-%: $(SP_MACRO_LIBERTY)
	@$(MAKE) --no-print-directory $* $(ST_FLAT) \
		FLAT_ENGINE_SPEF=$(call sp_spef,engine_st,$(lastword $(subst -, ,$*))) \
		FLAT_SLICE_SPEF=$(call sp_spef,slice_sp,$(lastword $(subst -, ,$*)))

st-vt-share:
	@mkdir -p $(ST_FIGURES)
	@$(sp_vt_share) $(BUILD)/slice_sp/final.def $(BUILD)/engine_st/final.def > $(ST_FIGURES)/vt_share.log 2>&1; \
	status=$$?; cat $(ST_FIGURES)/vt_share.log; exit $$status

st-top-power:
	@mkdir -p $(ST_FIGURES)
	@$(sp_top_power) $(BUILD)/signoff/engine_st/report.json $(BUILD)/signoff/slice_sp/report.json \
		$(SP_TOP_POWER_MW) > $(ST_FIGURES)/top_power.log 2>&1; \
	status=$$?; cat $(ST_FIGURES)/top_power.log; exit $$status

st-targets: $(PLATFORM_DONE)
	@mkdir -p $(ST_FIGURES)
	@CHECK_LEVEL=engine CHECK_DEF=$(BUILD)/engine_st/final.def CHECK_STITCHED=1 CHECK_SLICE_LEF=$(SP_ENGINE_SLICE_LEF) \
	CHECK_CONFIG='$(addprefix $(ROOT)/flow/,engine/config.mk engine/route.mk engine_sp/config.mk engine_st/config.mk)' \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl > $(ST_FIGURES)/targets_engine.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|fail|FAIL)' $(ST_FIGURES)/targets_engine.log; \
	[ $$status = 0 ] || { tail -3 $(ST_FIGURES)/targets_engine.log; exit 1; }

ST_HANDOFF_VIEWS = $(addprefix $(engine_st_HANDOFF)/lgu_engine,.v .pg.v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
ST_LEVEL_VIEWS := $(BUILD)/engine_st/lgu_engine.lef $(foreach corner,slow typical fast,$(BUILD)/engine_st/lgu_engine_$(corner).lib)

st-macro-count: $(ST_HANDOFF_VIEWS) $(ST_LEVEL_VIEWS)
	@mkdir -p $(ST_FIGURES)
	@$(call sp_macro_count,slice_sp,engine_st) $(ST_HANDOFF_VIEWS) > $(ST_FIGURES)/macro_count.log 2>&1; \
	status=$$?; cat $(ST_FIGURES)/macro_count.log; exit $$status

st-scan: $(PLATFORM_DONE) $(ST_SOURCE)/.done
	@mkdir -p $(ST_FIGURES)
	CHAIN_LIST=$(BUILD)/engine_st/scan_chains.txt $(sp_scan) $(BUILD)/engine_st/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(ST_FIGURES)/scan_shift_engine $(BUILD)/slice_sp/final.v \
		> $(ST_FIGURES)/scan_shift_engine.log 2>&1 || { tail -20 $(ST_FIGURES)/scan_shift_engine.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(ST_FIGURES)/scan_shift_engine.log

st-four-state: $(ST_SOURCE)/.done
	@$(MAKE) --no-print-directory four-state FIGURES_DIR=$(ST_FIGURES) FOUR_STATE_SOURCE=$(ST_SOURCE) \
		FOUR_STATE_MACRO_MODELS=$(ST_SOURCE)/macros/$(SP_MACRO).sv \
		FOUR_STATE_NETLISTS="$(BUILD)/engine_st/final.v $(BUILD)/slice_sp/final.v"

st-port-arrival:
	@$(MAKE) --no-print-directory port-arrival-engine_st FIGURES_DIR=$(ST_FIGURES) \
		PORT_ARRIVAL_SDC=$(ROOT)/constraints/engine_st_func.sdc PORT_ARRIVAL_SLICE=$(BUILD)/slice_sp \
		PORT_ARRIVAL_REFERENCE=

# engine's views against flat timing at SS and FF
check-views-st: check-views-st-slow check-views-st-fast

check-views-st-%: export CHECK_VIEW = $(engine_st_HANDOFF)/lgu_engine_$*.lib
check-views-st-%: export FLAT_MACRO_LIBERTY = $(SP_MACRO_LIBERTY)
check-views-st-%: FIGURES_DIR = $(ST_FIGURES)
check-views-st-%: FLAT_ENGINE_NETLIST = $(BUILD)/engine_st/final.v
check-views-st-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_sp/final.v
check-views-st-%: FLAT_ENGINE_SPEF = $(call sp_spef,engine_st,$*)
check-views-st-%: FLAT_SLICE_SPEF = $(call sp_spef,slice_sp,$*)
check-views-st-%: FLAT_SDC_func = $(ROOT)/constraints/engine_st_func.sdc
check-views-st-%: $(engine_st_HANDOFF)/lgu_engine_%.lib $(SP_MACRO_LIBERTY) $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

# floorplan and scan targets of release 1.4's routed slice, which release
# 1.5 keeps
.PHONY: sp-slice-targets
sp-figures: sp-slice-targets

sp-slice-targets: $(PLATFORM_DONE)
	@mkdir -p $(SP_FIGURES)
	@$(call sp_targets,$(BUILD)/slice_sp/final.def,$(SP_TARGETS_CONFIG)) > $(SP_FIGURES)/targets_slice.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|fail|FAIL)' $(SP_FIGURES)/targets_slice.log; \
	[ $$status = 0 ] || { tail -3 $(SP_FIGURES)/targets_slice.log; exit 1; }

# picture of the routed engine, in release 1.4's overview style
doc/images/engine_st.png: $(BUILD)/engine_st/final.def $(SP_PICTURE_SCRIPTS)
	DEF=$< IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(SP_ENGINE_SLICE_LEF)' PICTURE_WIDTH=1200 $(SP_PICTURE)

# release 1.5's engine joins the checksums; its slice is release 1.4's
RELEASE_1_5 := $(ROOT)/runs/release-1.5.rst
RELEASE_CHECKSUMS += \
	$(RELEASE_1_5) 'release 1.5 engine ``final.def``' $(BUILD)/engine_st/final.def \
	$(RELEASE_1_5) 'release 1.5 engine ``final.gds``' $(BUILD)/engine_st/final.gds \
	$(RELEASE_1_5) 'release 1.5 engine ``final.odb``' $(BUILD)/engine_st/final.odb
