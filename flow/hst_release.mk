# release 1.6: sign-off, own figures and hand-off
# The slice is release 1.3's, so its sign-off, figures and hand-off are
# release 1.3's. The figures here are those of the new engine.
.PHONY: build-1.6 signoff-hst hst-scan hst-figures hst-flat-timing hst-clock-tree hst-targets hst-vt-share \
	hst-four-state hst-port-arrival hst-port-registers handoff-hst check-views-hst

signoff-inputs: hst-source

signoff-builds: build-1.6

build-1.6: build-1.3-slice
	$(MAKE) --no-print-directory -j 1 engine_hst-final engine_hst-views hst-scan hst-pin-tables

signoff-hst: signoff-engine_hs
	$(MAKE) --no-print-directory -j 1 engine_hst-final hst-scan hst-pin-tables
	$(SIGNOFF) run signoff/engine_hst.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# scan shift, with every top chain as long as the layout's chain file lists
hst-scan: $(PLATFORM_DONE) $(BUILD)/engine_hst/final.odb
	@mkdir -p $(HST_FIGURES)
	VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	CHAIN_LIST=$(BUILD)/engine_hst/scan_chains.txt $(ROOT)/flow/common/scan_shift.sh $(BUILD)/engine_hst/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(HST_FIGURES)/scan_shift $(engine_hst_BLOCK_NETLISTS) \
		> $(HST_FIGURES)/scan_shift.log 2>&1 || { tail -20 $(HST_FIGURES)/scan_shift.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(HST_FIGURES)/scan_shift.log

# own figures of the engine
hst-figures: hst-flat-timing hst-clock-tree hst-targets hst-vt-share hst-four-state hst-port-arrival \
	hst-port-registers

HST_FLAT := FIGURES_DIR=$(HST_FIGURES) FLAT_ENGINE_NETLIST=$(BUILD)/engine_hst/final.v \
	FLAT_SLICE_NETLIST=$(BUILD)/slice_hs/final.v \
	FLAT_SDC_func=$(ROOT)/constraints/engine_hst_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/engine_hst_shift.sdc

HST_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),hst-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),hst-clock-tree-$(corner))

hst-flat-timing: $(filter hst-flat-timing-%,$(HST_FLAT_FIGURES))
hst-clock-tree: $(filter hst-clock-tree-%,$(HST_FLAT_FIGURES))

$(HST_FLAT_FIGURES): hst-%:
	@$(MAKE) --no-print-directory $* $(HST_FLAT) \
		FLAT_ENGINE_SPEF=$(call flat_spef,engine_hst,$(lastword $(subst -, ,$*))) \
		FLAT_SLICE_SPEF=$(call flat_spef,slice_hs,$(lastword $(subst -, ,$*)))

hst-targets: $(PLATFORM_DONE)
	@mkdir -p $(HST_FIGURES)
	@CHECK_LEVEL=engine CHECK_DEF=$(BUILD)/engine_hst/final.def CHECK_STITCHED=1 CHECK_SLICE_LEF=$(HS_SLICE_LEF) \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl > $(HST_FIGURES)/targets_engine.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|fail|FAIL)' $(HST_FIGURES)/targets_engine.log; \
	[ $$status = 0 ] || { tail -3 $(HST_FIGURES)/targets_engine.log; exit 1; }

hst-vt-share:
	@$(MAKE) --no-print-directory vt-share VT_SHARE_SLICE=$(BUILD)/slice_hs/final.def \
		VT_SHARE_ENGINE=$(BUILD)/engine_hst/final.def

hst-four-state: $(HST_SOURCE)/.done
	@$(MAKE) --no-print-directory four-state FIGURES_DIR=$(HST_FIGURES) FOUR_STATE_SOURCE=$(HST_SOURCE) \
		FOUR_STATE_NETLISTS="$(BUILD)/engine_hst/final.v $(BUILD)/slice_hs/final.v"

hst-port-arrival:
	@$(MAKE) --no-print-directory port-arrival-engine_hst FIGURES_DIR=$(HST_FIGURES) \
		PORT_ARRIVAL_SDC=$(ROOT)/constraints/engine_hst_func.sdc PORT_ARRIVAL_SLICE=$(BUILD)/slice_hs \
		PORT_ARRIVAL_REFERENCE=

hst-port-registers:
	@mkdir -p $(HST_FIGURES)
	@PORT_REGISTERS_DATABASE=$(BUILD)/engine_hst/final.odb PORT_REGISTERS_PORTS='$(HS_PORT_REGISTERS_PORTS)' \
	PORT_REGISTERS_REACH_UM=$(HS_PORT_REGISTERS_REACH_UM) $(LAYOUT_SCRIPT) $(ROOT)/scripts/port_registers.tcl \
		> $(HST_FIGURES)/port_registers.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|  |PASS|FAIL)' $(HST_FIGURES)/port_registers.log; exit $$status

# hand-off
# The slice's hand-off is release 1.3's.
$(eval $(call handoff_rules,engine_hst,,engine_hst,1.6))

$(foreach corner,$(HANDOFF_CORNERS),$(engine_hst_HANDOFF)/lgu_engine_$(corner).lib): \
	$(engine_hst_HANDOFF)/lgu_engine_%.lib: $(slice_hs_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$(engine_hst_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_hs_HANDOFF)/lgu_slice_$*.lib

$(engine_hst_HANDOFF)/engine_%.csv: $(BUILD)/engine_hst/pins/engine_%.csv
	@mkdir -p $(@D)
	cp $< $@

$(engine_hst_HANDOFF)/scan_chains.txt: $(KEYS)/handoff_engine_hst.key
	@mkdir -p $(@D)
	cp $(BUILD)/engine_hst/scan_chains.txt $@

$(engine_hst_HANDOFF)/MANIFEST.txt: $(engine_hst_HANDOFF)/scan_chains.txt \
	$(foreach edge,$(PIN_EDGES),$(engine_hst_HANDOFF)/engine_$(edge).csv)

check-views-hst: check-views-hst-slow check-views-hst-fast

check-views-hst-%: export CHECK_VIEW = $(engine_hst_HANDOFF)/lgu_engine_$*.lib
check-views-hst-%: FIGURES_DIR = $(HST_FIGURES)
check-views-hst-%: FLAT_ENGINE_NETLIST = $(BUILD)/engine_hst/final.v
check-views-hst-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_hs/final.v
check-views-hst-%: FLAT_ENGINE_SPEF = $(call flat_spef,engine_hst,$*)
check-views-hst-%: FLAT_SLICE_SPEF = $(call flat_spef,slice_hs,$*)
check-views-hst-%: FLAT_SDC_func = $(ROOT)/constraints/engine_hst_func.sdc
check-views-hst-%: $(engine_hst_HANDOFF)/lgu_engine_%.lib $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

handoff-hst: handoff-slice_hs handoff-engine_hst check-views-hst

handoff: handoff-hst

# picture of the routed engine, in release 1.4's overview style
doc/images/engine_hst.png: $(BUILD)/engine_hst/final.def $(SP_PICTURE_SCRIPTS)
	DEF=$< IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(HS_SLICE_LEF)' PICTURE_WIDTH=1200 $(SP_PICTURE)

# release 1.6's engine joins the checksums; its slice is release 1.3's
RELEASE_1_6 := $(ROOT)/runs/release-1.6.rst
RELEASE_CHECKSUMS += \
	$(RELEASE_1_6) 'release 1.6 engine ``final.def``' $(BUILD)/engine_hst/final.def \
	$(RELEASE_1_6) 'release 1.6 engine ``final.gds``' $(BUILD)/engine_hst/final.gds \
	$(RELEASE_1_6) 'release 1.6 engine ``final.odb``' $(BUILD)/engine_hst/final.odb
