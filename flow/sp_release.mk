# release 1.4: sign-off, own figures and hand-off
SP_FIGURES := $(SP_DIR)/figures
SP_RUNS := slice_sp engine_sp

.PHONY: build-1.4 build-1.4-slice signoff-sp signoff-slice_sp signoff-engine_sp sp-figures sp-flat-timing \
	sp-clock-tree sp-vt-share sp-top-power sp-utilization sp-targets sp-macro-count sp-scan sp-scan-slice \
	sp-scan-engine sp-four-state sp-power-classes sp-cell-classes sp-port-arrival sp-figures-cases \
	sp-macro-count-cases handoff-sp check-views-sp

# layouts and sign-off of both levels
# The engine is made by a make of its own after the slice, since its
# settings read the slice's views when they are parsed.
signoff-inputs: sp-source sp-liberty

signoff-builds: build-1.4

build-1.4-slice:
	$(MAKE) --no-print-directory -j 1 slice_sp-final slice_sp-views

build-1.4: build-1.4-slice
	$(MAKE) --no-print-directory -j 1 engine_sp-final sp-engine-pin-tables sp-engine-bumps

signoff-sp: signoff-engine_sp

signoff-slice_sp: signoff-hs
	$(MAKE) --no-print-directory -j 1 slice_sp-final slice_sp-views
	$(SIGNOFF) run signoff/slice_sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine_sp: signoff-slice_sp
	$(MAKE) --no-print-directory -j 1 engine_sp-final sp-engine-pin-tables sp-engine-bumps
	$(SIGNOFF) run signoff/engine_sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hand-off
$(eval $(call handoff_rules,slice_sp,,slice_sp,1.4))
$(eval $(call handoff_rules,engine_sp,,engine_sp,1.4))

# each of the slice's views reads the macro's Liberty copy
SP_SLICE_HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(slice_sp_HANDOFF)/lgu_slice_$(corner).lib)
$(SP_SLICE_HANDOFF_VIEWS): $(SP_MACRO_LIBERTY)
$(SP_SLICE_HANDOFF_VIEWS): private export VIEW_BLOCK_LIBERTY = $(SP_MACRO_LIBERTY)

# each of the engine's views reads the slice's view of the same corner
$(foreach corner,$(HANDOFF_CORNERS),$(engine_sp_HANDOFF)/lgu_engine_$(corner).lib): \
	$(engine_sp_HANDOFF)/lgu_engine_%.lib: $(slice_sp_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$(engine_sp_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_sp_HANDOFF)/lgu_slice_$*.lib

$(engine_sp_HANDOFF)/engine_%.csv: $(BUILD)/engine_sp/pins/engine_%.csv
	@mkdir -p $(@D)
	cp $< $@

# chain lists, from which the chip generates its scan patterns again
$(foreach run,$(SP_RUNS),$($(run)_HANDOFF)/scan_chains.txt): $(HANDOFF_DIR)/%/scan_chains.txt: $(KEYS)/handoff_%.key
	@mkdir -p $(@D)
	cp $(BUILD)/$*/scan_chains.txt $@

$(slice_sp_HANDOFF)/MANIFEST.txt: $(slice_sp_HANDOFF)/scan_chains.txt
$(engine_sp_HANDOFF)/MANIFEST.txt: $(engine_sp_HANDOFF)/scan_chains.txt \
	$(foreach edge,$(PIN_EDGES),$(engine_sp_HANDOFF)/engine_$(edge).csv)

# the project's own figures of both levels, as release 1.2 measures them
sp-figures: sp-flat-timing sp-clock-tree sp-vt-share sp-top-power sp-utilization sp-targets sp-macro-count \
	sp-scan sp-four-state sp-power-classes sp-cell-classes sp-port-arrival check-views-sp check-slice-views-sp \
	sp-liberty-check

# flat engine on sign-off's extraction of both levels, with no fallback to
# the flow's
sp_spef = $(BUILD)/signoff/$(1)/parasitics/$(call spef_corner,$(2)).spef
SP_FLAT := FIGURES_DIR=$(SP_FIGURES) FLAT_MACRO_LIBERTY=$(SP_MACRO_LIBERTY) \
	FLAT_ENGINE_NETLIST=$(BUILD)/engine_sp/final.v FLAT_SLICE_NETLIST=$(BUILD)/slice_sp/final.v \
	FLAT_SDC_func=$(ROOT)/constraints/engine_sp_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/engine_sp_shift.sdc

SP_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),sp-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),sp-clock-tree-$(corner))

sp-flat-timing: $(filter sp-flat-timing-%,$(SP_FLAT_FIGURES))
sp-clock-tree: $(filter sp-clock-tree-%,$(SP_FLAT_FIGURES))

$(SP_FLAT_FIGURES): sp-%: $(SP_MACRO_LIBERTY)
	@$(MAKE) --no-print-directory $* $(SP_FLAT) \
		FLAT_ENGINE_SPEF=$(call sp_spef,engine_sp,$(lastword $(subst -, ,$*))) \
		FLAT_SLICE_SPEF=$(call sp_spef,slice_sp,$(lastword $(subst -, ,$*)))

# SLVT share of the slice, the top and the whole engine
sp_vt_share = VT_SHARE_MACROS='$(SP_MACRO)' VT_SHARE_EACH_LEVEL=1 tclsh $(ROOT)/scripts/vt_share.tcl

sp-vt-share:
	@mkdir -p $(SP_FIGURES)
	@$(sp_vt_share) $(BUILD)/slice_sp/final.def $(BUILD)/engine_sp/final.def > $(SP_FIGURES)/vt_share.log 2>&1; \
	status=$$?; cat $(SP_FIGURES)/vt_share.log; exit $$status

# the top's power on the workload, the engine's less eight slices'
SP_TOP_POWER_MW := 11.0
sp_top_power = $(PYTHON_EXE) $(ROOT)/scripts/top_power.py

sp-top-power:
	@mkdir -p $(SP_FIGURES)
	@$(sp_top_power) $(BUILD)/signoff/engine_sp/report.json $(BUILD)/signoff/slice_sp/report.json \
		$(SP_TOP_POWER_MW) > $(SP_FIGURES)/top_power.log 2>&1; \
	status=$$?; cat $(SP_FIGURES)/top_power.log; exit $$status

# slice utilization at the floorplan, from the floorplan step's own line
SP_UTILIZATION_LOG = $(slice_sp_WORK)/logs/asap7/slice_sp/base/2_1_floorplan.log
SP_UTILIZATION_PCT := 52.0
SP_UTILIZATION_POINTS := 1.0

sp_utilization = test -s $(1) || { echo "FAIL sp-utilization: cannot read $(1)"; exit 1; }; \
	awk -v target=$(SP_UTILIZATION_PCT) -v points=$(SP_UTILIZATION_POINTS) -v file=$(1) ' \
		/FLW-0902/ && match($$0, /utilization [0-9.]+%/) { value = substr($$0, RSTART + 12, RLENGTH - 13); lines++ } \
		END { \
			if (lines != 1) { printf "FAIL sp-utilization: %d utilization lines in %s\n", lines, file; exit 1 } \
			printf "FIGURE slice utilization_pct %.2f\n", value; \
			if (value < target - points || value > target + points) { \
				printf "FAIL sp-utilization: %.2f%% lies outside %.0f%% +- %.1f\n", value, target, points; exit 1 } \
			printf "PASS sp-utilization: %.2f%% within %.1f point of %.0f%%\n", value, points, target }' $(1)

sp-utilization:
	@mkdir -p $(SP_FIGURES)
	@( $(call sp_utilization,$(SP_UTILIZATION_LOG)) ) > $(SP_FIGURES)/utilization.log 2>&1; \
	status=$$?; cat $(SP_FIGURES)/utilization.log; exit $$status

# outline, pin sides, slice rows, channels, layers and chains of the engine
sp-targets:
	@$(MAKE) --no-print-directory sp-engine-targets SP_ENGINE_FIGURES=$(SP_FIGURES)

# store macros in every view of both levels, hand-off included
# $(call sp_macro_views,SLICE_RUN,ENGINE_RUN) lists the views of a release's
# build folders.
sp_macro_views = $(foreach run,$(1) $(2),$(BUILD)/$(run)/synth.v $(BUILD)/$(run)/final.v) \
	$(BUILD)/$(1)/lgu_slice.lef $(BUILD)/$(2)/lgu_engine.lef \
	$(foreach corner,slow typical fast,$(BUILD)/$(1)/lgu_slice_$(corner).lib $(BUILD)/$(2)/lgu_engine_$(corner).lib)
SP_HANDOFF_VIEWS = $(foreach run,$(SP_RUNS),$(addprefix $($(run)_HANDOFF)/$($(run)_TOP),.v .pg.v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))
sp_macro_count = $(PYTHON_EXE) $(ROOT)/scripts/macro_count.py $(BUILD)/$(1)/final.def $(BUILD)/$(2)/final.def \
	$(BUILD)/$(2)/final.gds $(call sp_macro_views,$(1),$(2))

# The level views are named as well as the hand-off's, since no build
# step before the figures makes the engine's.
SP_LEVEL_VIEWS := $(BUILD)/slice_sp/lgu_slice.lef $(BUILD)/engine_sp/lgu_engine.lef \
	$(foreach corner,slow typical fast,$(BUILD)/slice_sp/lgu_slice_$(corner).lib $(BUILD)/engine_sp/lgu_engine_$(corner).lib)
sp-macro-count: $(SP_HANDOFF_VIEWS) $(SP_LEVEL_VIEWS)
	@mkdir -p $(SP_FIGURES)
	@$(call sp_macro_count,slice_sp,engine_sp) $(SP_HANDOFF_VIEWS) > $(SP_FIGURES)/macro_count.log 2>&1; \
	status=$$?; cat $(SP_FIGURES)/macro_count.log; exit $$status

# release 1.2's build has register files and no single-port macro
sp-macro-count-cases:
	@mkdir -p $(SP_FIGURES)/cases
	! $(call sp_macro_count,slice_lp,engine_lp) $(wildcard $(HANDOFF_DIR)/slice_lp/*.v $(HANDOFF_DIR)/engine_lp/*.v) \
		> $(SP_FIGURES)/cases/macro_count.log 2>&1
	grep -q '^FAIL $(SP_MACRO) in the slice DEF: 0, expected 2' $(SP_FIGURES)/cases/macro_count.log
	grep -q '^FAIL $(SP_MACRO) in the engine GDS: 0, expected 16' $(SP_FIGURES)/cases/macro_count.log
	grep -q '^FAIL $(BUILD)/engine_lp/final.gds: cells fakeregfile_64x64' $(SP_FIGURES)/cases/macro_count.log
	grep -q '^FAIL $(BUILD)/slice_lp/final.v: names fakeregfile_64x64' $(SP_FIGURES)/cases/macro_count.log
	@grep '^FAIL' $(SP_FIGURES)/cases/macro_count.log

# scan shift through every chain of both levels, each top chain as long as
# the layout's chain file lists
sp_scan = VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	MACRO_MODELS=$(SP_SOURCE)/macros/$(SP_MACRO).sv $(ROOT)/flow/common/scan_shift.sh

sp-scan: sp-scan-slice sp-scan-engine

sp-scan-slice: $(PLATFORM_DONE) $(SP_SOURCE)/.done
	@mkdir -p $(SP_FIGURES)
	$(sp_scan) $(BUILD)/slice_sp/final.v $(ROOT)/flow/slice_sp/scan_shift_tb.sv $(PLATFORM_DIR) \
		$(SP_FIGURES)/scan_shift_slice > $(SP_FIGURES)/scan_shift_slice.log 2>&1 \
		|| { tail -20 $(SP_FIGURES)/scan_shift_slice.log; exit 1; }
	@grep -E '^(netlist|chain [0-9]+:|scan shift)' $(SP_FIGURES)/scan_shift_slice.log

sp-scan-engine: $(PLATFORM_DONE) $(SP_SOURCE)/.done
	@mkdir -p $(SP_FIGURES)
	CHAIN_LIST=$(BUILD)/engine_sp/scan_chains.txt $(sp_scan) $(BUILD)/engine_sp/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(SP_FIGURES)/scan_shift_engine $(BUILD)/slice_sp/final.v \
		> $(SP_FIGURES)/scan_shift_engine.log 2>&1 || { tail -20 $(SP_FIGURES)/scan_shift_engine.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(SP_FIGURES)/scan_shift_engine.log

sp-four-state: $(SP_SOURCE)/.done
	@$(MAKE) --no-print-directory four-state FIGURES_DIR=$(SP_FIGURES) FOUR_STATE_SOURCE=$(SP_SOURCE) \
		FOUR_STATE_MACRO_MODELS=$(SP_SOURCE)/macros/$(SP_MACRO).sv \
		FOUR_STATE_NETLISTS="$(BUILD)/engine_sp/final.v $(BUILD)/slice_sp/final.v"

# power and cells by class, beside release 1.2's
SP_CLASS_RUNS := slice_sp engine_sp slice_lp engine_lp

sp-power-classes:
	@$(MAKE) --no-print-directory $(addprefix power-classes-,$(SP_CLASS_RUNS)) FIGURES_DIR=$(SP_FIGURES)

sp-cell-classes:
	@$(MAKE) --no-print-directory $(addprefix cell-classes-,$(SP_CLASS_RUNS)) FIGURES_DIR=$(SP_FIGURES)

# The arrival moves with the outline, so it is measured and handed off,
# and not held to release 1.0's figures.
sp-port-arrival:
	@$(MAKE) --no-print-directory port-arrival-engine_sp FIGURES_DIR=$(SP_FIGURES) \
		PORT_ARRIVAL_SDC=$(ROOT)/constraints/engine_sp_func.sdc PORT_ARRIVAL_REFERENCE=

# bad inputs, each of which its check must refuse
sp-figures-cases: $(PLATFORM_DONE) $(SP_SOURCE)/.done
	@mkdir -p $(SP_FIGURES)/cases
	sed 's/utilization [0-9.]*%/utilization 53.20%/' $(SP_UTILIZATION_LOG) > $(SP_FIGURES)/cases/floorplan_high.log
	! ( $(call sp_utilization,$(SP_FIGURES)/cases/floorplan_high.log) ) > $(SP_FIGURES)/cases/utilization.log 2>&1
	grep -q '^FAIL sp-utilization: 53.20% lies outside 52% +- 1.0' $(SP_FIGURES)/cases/utilization.log
	grep -v 'FLW-0902' $(SP_UTILIZATION_LOG) > $(SP_FIGURES)/cases/floorplan_none.log
	! ( $(call sp_utilization,$(SP_FIGURES)/cases/floorplan_none.log) ) > $(SP_FIGURES)/cases/utilization_none.log 2>&1
	grep -q '^FAIL sp-utilization: 0 utilization lines' $(SP_FIGURES)/cases/utilization_none.log
	jq '.figures.power_mw = .figures.macro_power_mw + 11.5' $(BUILD)/signoff/engine_sp/report.json \
		> $(SP_FIGURES)/cases/top_power_engine.json
	! $(sp_top_power) $(SP_FIGURES)/cases/top_power_engine.json $(BUILD)/signoff/slice_sp/report.json \
		$(SP_TOP_POWER_MW) > $(SP_FIGURES)/cases/top_power.log 2>&1
	grep -q '^FAIL top_power: the top draws 11.500 mW, over 11.0 mW' $(SP_FIGURES)/cases/top_power.log
	! $(sp_top_power) $(BUILD)/signoff/engine_sp/report.json $(BUILD)/signoff/slice_lp/report.json \
		$(SP_TOP_POWER_MW) > $(SP_FIGURES)/cases/top_power_slice.log 2>&1
	grep -q '^FAIL top_power: engine_sp prices its slices at .* and 8 x slice_lp give' $(SP_FIGURES)/cases/top_power_slice.log
	! $(sp_vt_share) $(ROOT)/tests/cases/vt_share_slvt_slice.v $(BUILD)/engine_sp/final.def \
		> $(SP_FIGURES)/cases/vt_share.log 2>&1
	grep -q "^FAIL vt_share: SLVT is 66.7% of the slice's cells" $(SP_FIGURES)/cases/vt_share.log
	! tclsh $(ROOT)/scripts/vt_share.tcl $(BUILD)/slice_sp/final.def $(BUILD)/engine_sp/final.def \
		> $(SP_FIGURES)/cases/vt_share_default.log 2>&1
	grep -q 'instance of $(SP_MACRO), which is neither a kit cell nor a known macro' \
		$(SP_FIGURES)/cases/vt_share_default.log
	! SIMULATE='$(FOUR_STATE_SIMULATE)' CELL_MODELS='$(CELL_MODELS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	FOUR_STATE_SOURCE=$(SP_SOURCE) FOUR_STATE_MACRO_MODELS=$(SP_FIGURES)/cases/missing.sv \
		$(ROOT)/scripts/four_state.sh $(SP_FIGURES)/cases/four_state > $(SP_FIGURES)/cases/four_state.log 2>&1
	grep -q '^FAIL four_state: cannot read $(SP_FIGURES)/cases/missing.sv' $(SP_FIGURES)/cases/four_state.log
	@echo "every bad input was refused"

# engine's views against flat timing at SS and FF
check-views-sp: check-views-sp-slow check-views-sp-fast

check-views-sp-%: export CHECK_VIEW = $(engine_sp_HANDOFF)/lgu_engine_$*.lib
check-views-sp-%: export FLAT_MACRO_LIBERTY = $(SP_MACRO_LIBERTY)
check-views-sp-%: FIGURES_DIR = $(SP_FIGURES)
check-views-sp-%: FLAT_ENGINE_NETLIST = $(BUILD)/engine_sp/final.v
check-views-sp-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_sp/final.v
check-views-sp-%: FLAT_ENGINE_SPEF = $(call sp_spef,engine_sp,$*)
check-views-sp-%: FLAT_SLICE_SPEF = $(call sp_spef,slice_sp,$*)
check-views-sp-%: FLAT_SDC_func = $(ROOT)/constraints/engine_sp_func.sdc
check-views-sp-%: $(engine_sp_HANDOFF)/lgu_engine_%.lib $(SP_MACRO_LIBERTY) $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

# the slice's views against the slice alone at SS and FF, each port's
# figure from its own level's constraints and sign-off's extraction
.PHONY: check-slice-views-sp check-slice-views-sp-cases
check-slice-views-sp: check-slice-views-sp-slow check-slice-views-sp-fast

check-slice-views-sp-%: export CHECK_VIEW = $(slice_sp_HANDOFF)/lgu_slice_$*.lib
check-slice-views-sp-%: export CHECK_LEVEL = slice
check-slice-views-sp-%: export FLAT_MACRO_LIBERTY = $(SP_MACRO_LIBERTY)
check-slice-views-sp-%: FIGURES_DIR = $(SP_FIGURES)
check-slice-views-sp-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_sp/final.v
check-slice-views-sp-%: FLAT_SLICE_SPEF = $(call sp_spef,slice_sp,$*)
check-slice-views-sp-%: FLAT_SDC_func = $(ROOT)/constraints/slice_sp_func.sdc
check-slice-views-sp-%: $(slice_sp_HANDOFF)/lgu_slice_%.lib $(SP_MACRO_LIBERTY) $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_slice_views_$*)

# a slice view with one wrong arc, which the check must refuse
check-slice-views-sp-cases: export CHECK_LEVEL = slice
check-slice-views-sp-cases: export FLAT_MACRO_LIBERTY = $(SP_MACRO_LIBERTY)
check-slice-views-sp-cases: FLAT_SLICE_NETLIST = $(BUILD)/slice_sp/final.v
check-slice-views-sp-cases: FLAT_SLICE_SPEF = $(call sp_spef,slice_sp,slow)
check-slice-views-sp-cases: FLAT_SDC_func = $(ROOT)/constraints/slice_sp_func.sdc
check-slice-views-sp-cases: $(slice_sp_HANDOFF)/lgu_slice_slow.lib $(SP_MACRO_LIBERTY) $(PLATFORM_DONE)
	@mkdir -p $(SP_FIGURES)/cases
	$(PYTHON_EXE) $(ROOT)/scripts/shift_view_arc.py $< $(SP_FIGURES)/cases/lgu_slice_slow.lib 'bc_data[3]' setup_rising 25
	! CHECK_VIEW=$(SP_FIGURES)/cases/lgu_slice_slow.lib $(call flat_inputs,func,slow) \
		$(FLAT_TIMER) $(ROOT)/scripts/check_views.tcl > $(SP_FIGURES)/cases/check_slice_views.log 2>&1
	grep '^FAIL check_views: spine setup at slow differs by +2[0-9.]* ps at bc_data\[3\]' $(SP_FIGURES)/cases/check_slice_views.log
	! CHECK_LEVEL=rack CHECK_VIEW=$< $(call flat_inputs,func,slow) \
		$(FLAT_TIMER) $(ROOT)/scripts/check_views.tcl > $(SP_FIGURES)/cases/check_slice_views_level.log 2>&1
	grep '^FAIL check_views: unknown CHECK_LEVEL rack' $(SP_FIGURES)/cases/check_slice_views_level.log
	@echo "every bad input was refused"

handoff-sp: handoff-slice_sp handoff-engine_sp check-views-sp check-slice-views-sp

handoff: handoff-sp

# release 1.3's layouts join the checksums of the earlier releases
RELEASE_1_3 := $(ROOT)/runs/release-1.3.rst
RELEASE_CHECKSUMS += \
	$(RELEASE_1_3) 'release 1.3 slice ``final.def``' $(BUILD)/slice_hs/final.def \
	$(RELEASE_1_3) 'release 1.3 engine ``final.def``' $(BUILD)/engine_hs/final.def

# release 1.4's layouts, databases included, since three builds of the
# release gave the same bytes
RELEASE_1_4 := $(ROOT)/runs/release-1.4.rst
RELEASE_CHECKSUMS += \
	$(RELEASE_1_4) 'release 1.4 slice ``final.def``' $(BUILD)/slice_sp/final.def \
	$(RELEASE_1_4) 'release 1.4 slice ``final.gds``' $(BUILD)/slice_sp/final.gds \
	$(RELEASE_1_4) 'release 1.4 slice ``final.odb``' $(BUILD)/slice_sp/final.odb \
	$(RELEASE_1_4) 'release 1.4 engine ``final.def``' $(BUILD)/engine_sp/final.def \
	$(RELEASE_1_4) 'release 1.4 engine ``final.gds``' $(BUILD)/engine_sp/final.gds \
	$(RELEASE_1_4) 'release 1.4 engine ``final.odb``' $(BUILD)/engine_sp/final.odb
