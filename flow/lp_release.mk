# release 1.2: sign-off, own figures and hand-off
LP_FIGURES := $(LP_DIR)/figures
LP_RUNS := slice_lp engine_lp
LP_FLAT := FIGURES_DIR=$(LP_FIGURES) FLAT_ENGINE_NETLIST=$(BUILD)/engine_lp/final.v \
	FLAT_SLICE_NETLIST=$(BUILD)/slice_lp/final.v

.PHONY: signoff-lp signoff-slice_lp signoff-engine_lp lp-pin-tables lp-figures lp-flat-timing lp-clock-tree \
	lp-targets lp-vt-share lp-cell-classes lp-four-state lp-scan lp-scan-hops lp-port-arrival \
	lp-power-classes lp-cure-classes handoff-lp check-views-lp

# edge pin tables of the engine, which sign-off holds equal to doc/pins
LP_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/engine_lp/pins/engine_$(edge).csv)

lp-pin-tables: $(LP_PIN_TABLES)

$(LP_PIN_TABLES): $(BUILD)/engine_lp/pins/engine_%.csv: $(BUILD)/engine_lp/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

# sign-off of both levels
signoff-lp: signoff-engine_lp

signoff-slice_lp: signoff-eco
	$(MAKE) --no-print-directory -j 1 slice_lp-final slice_lp-views slice_lp-scan
	$(SIGNOFF) run signoff/slice_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine_lp: signoff-slice_lp
	$(MAKE) --no-print-directory -j 1 engine_lp-final lp-scan lp-pin-tables
	$(SIGNOFF) run signoff/engine_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the project's own figures of both levels, as release 1.0 measures them
lp-figures: lp-flat-timing lp-clock-tree lp-targets lp-vt-share lp-cell-classes lp-four-state lp-scan-hops \
	lp-port-arrival lp-power-classes lp-cure-classes release-1.0-classes

LP_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),lp-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),lp-clock-tree-$(corner))

lp-flat-timing: $(filter lp-flat-timing-%,$(LP_FLAT_FIGURES))
lp-clock-tree: $(filter lp-clock-tree-%,$(LP_FLAT_FIGURES))

$(LP_FLAT_FIGURES): lp-%:
	@$(MAKE) --no-print-directory $* $(LP_FLAT) \
		FLAT_ENGINE_SPEF=$(call flat_spef,engine_lp,$(lastword $(subst -, ,$*))) \
		FLAT_SLICE_SPEF=$(call flat_spef,slice_lp,$(lastword $(subst -, ,$*)))

# flat timing of the engine after its tree, before its routing, on the
# routed slice, with estimated parasitics of the top
# The estimate leaves the spare cells' tie nets without parasitics, which
# the flat timing refuses, so this target fails on any database with
# spares, release 1.0's too, and stays out of lp-figures.
.PHONY: lp-figures-trial
lp-figures-trial:
	@$(MAKE) --no-print-directory figures-trial FIGURES_DIR=$(LP_FIGURES) TRIAL_DATABASE=$(BUILD)/engine_lp/cts.odb \
		SLICE_LIB_SLOW=$(LP_SLICE_LIB_SLOW) FLAT_SLICE_NETLIST=$(BUILD)/slice_lp/final.v \
		FLAT_SLICE_SPEF=$(call flat_spef,slice_lp,slow)

lp-targets:
	@$(MAKE) --no-print-directory targets FIGURES_DIR=$(LP_FIGURES) \
		CHECK_DEF_slice=$(BUILD)/slice_lp/final.def CHECK_DEF_engine=$(BUILD)/engine_lp/final.def

lp-vt-share:
	@$(MAKE) --no-print-directory vt-share VT_SHARE_SLICE=$(BUILD)/slice_lp/final.def \
		VT_SHARE_ENGINE=$(BUILD)/engine_lp/final.def

lp-cell-classes:
	@$(MAKE) --no-print-directory cell-classes-slice_lp cell-classes-engine_lp FIGURES_DIR=$(LP_FIGURES)

lp-four-state: $(LP_SOURCE)/.done
	@$(MAKE) --no-print-directory four-state FIGURES_DIR=$(LP_FIGURES) FOUR_STATE_SOURCE=$(LP_SOURCE) \
		FOUR_STATE_NETLISTS="$(BUILD)/engine_lp/final.v $(BUILD)/slice_lp/final.v"

# scan shift, with every top chain as long as the layout's chain file lists
lp-scan: $(PLATFORM_DONE) $(BUILD)/engine_lp/final.odb
	@mkdir -p $(LP_FIGURES)
	VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	CHAIN_LIST=$(BUILD)/engine_lp/scan_chains.txt $(ROOT)/flow/common/scan_shift.sh $(BUILD)/engine_lp/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(LP_FIGURES)/scan_shift $(engine_lp_BLOCK_NETLISTS) \
		> $(LP_FIGURES)/scan_shift.log 2>&1 || { tail -20 $(LP_FIGURES)/scan_shift.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(LP_FIGURES)/scan_shift.log

# scan hops on the final trees at FF
# Repair and driver sizing after the reorder resize flops and change their
# threshold voltage, which moves leaf arrivals by up to about 3 ps, so a hop
# is judged late only beyond 3.5 ps.
LP_HOPS_TOLERANCE := 3.5

lp-scan-hops: $(foreach run,$(LP_RUNS),lp-scan-hops-$(run))
lp-scan-hops-%: $(PLATFORM_DONE)
	@mkdir -p $(LP_FIGURES)
	@HOPS_DATABASE=$(BUILD)/$*/final.odb HOPS_SDC=$($*_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LIBERTY='$($*_BLOCK_LIBERTY)' HOPS_TOLERANCE=$(LP_HOPS_TOLERANCE) \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/scan_hops.tcl > $(LP_FIGURES)/scan_hops_$*.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(LP_FIGURES)/scan_hops_$*.log; exit $$status

lp-port-arrival:
	@$(MAKE) --no-print-directory port-arrival-engine_lp FIGURES_DIR=$(LP_FIGURES)

lp-power-classes:
	@$(MAKE) --no-print-directory power-classes-slice_lp power-classes-engine_lp FIGURES_DIR=$(LP_FIGURES)

lp-cure-classes:
	@$(MAKE) --no-print-directory cure-classes-engine_lp FIGURES_DIR=$(LP_FIGURES)

# release 1.0's figures by class, which release 1.2 is judged against
.PHONY: release-1.0-classes
release-1.0-classes:
	@$(MAKE) --no-print-directory power-classes-slice power-classes-engine cure-classes-engine

# hand-off
# The constraints of 1.2's flow stand under the level's own names, beside
# the sign-off modes that 1.0 and 1.2 share.
$(eval $(call handoff_rules,slice_lp,,slice,1.2))
$(eval $(call handoff_rules,engine_lp,,engine,1.2))

$(slice_lp_HANDOFF)/slice_flow.sdc: $(ROOT)/constraints/slice_lp_flow.sdc
	@mkdir -p $(@D)
	cp $< $@

$(engine_lp_HANDOFF)/engine_flow.sdc: $(ROOT)/constraints/engine_lp_flow.sdc
	@mkdir -p $(@D)
	cp $< $@

# each of the engine's views reads the slice's view of the same corner
$(foreach corner,$(HANDOFF_CORNERS),$(engine_lp_HANDOFF)/lgu_engine_$(corner).lib): \
	$(engine_lp_HANDOFF)/lgu_engine_%.lib: $(slice_lp_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$(engine_lp_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_lp_HANDOFF)/lgu_slice_$*.lib

$(engine_lp_HANDOFF)/engine_%.csv: $(BUILD)/engine_lp/pins/engine_%.csv
	@mkdir -p $(@D)
	cp $< $@

# chain lists, from which the chip generates its scan patterns again
$(foreach run,$(LP_RUNS),$($(run)_HANDOFF)/scan_chains.txt): $(HANDOFF_DIR)/%/scan_chains.txt: $(KEYS)/handoff_%.key
	@mkdir -p $(@D)
	cp $(BUILD)/$*/scan_chains.txt $@

$(slice_lp_HANDOFF)/MANIFEST.txt: $(slice_lp_HANDOFF)/scan_chains.txt
$(engine_lp_HANDOFF)/MANIFEST.txt: $(engine_lp_HANDOFF)/scan_chains.txt \
	$(foreach edge,$(PIN_EDGES),$(engine_lp_HANDOFF)/engine_$(edge).csv)

# engine's views against flat timing at SS and FF
check-views-lp: check-views-lp-slow check-views-lp-fast

check-views-lp-%: export CHECK_VIEW = $(engine_lp_HANDOFF)/lgu_engine_$*.lib
check-views-lp-%: FIGURES_DIR = $(LP_FIGURES)
check-views-lp-%: FLAT_ENGINE_NETLIST = $(BUILD)/engine_lp/final.v
check-views-lp-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_lp/final.v
check-views-lp-%: FLAT_ENGINE_SPEF = $(call flat_spef,engine_lp,$*)
check-views-lp-%: FLAT_SLICE_SPEF = $(call flat_spef,slice_lp,$*)
check-views-lp-%: $(engine_lp_HANDOFF)/lgu_engine_%.lib $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

handoff-lp: handoff-slice_lp handoff-engine_lp check-views-lp

handoff: handoff-lp

# checksums of the earlier releases
# Every layout that the records give without time stamps: both of release
# 1.0's DEFs, its slice GDS, and release 1.1's DEF and GDS.
RELEASE_1_1 := $(ROOT)/runs/release-1.1.rst
RELEASE_CHECKSUMS := \
	$(RELEASE_1_0) 'slice ``final.def``' $(BUILD)/slice/final.def \
	$(RELEASE_1_0) 'slice ``final.gds``' $(BUILD)/slice/final.gds \
	$(RELEASE_1_0) 'engine ``final.def``' $(BUILD)/engine/final.def \
	$(RELEASE_1_1) 'release 1.1 engine ``final.def``' $(ECO_ENGINE)/final.def \
	$(RELEASE_1_1) 'release 1.1 engine ``final.gds``' $(ECO_ENGINE)/final.gds

.PHONY: release-checksums release-checksums-cases
release-checksums:
	$(PYTHON_EXE) $(ROOT)/scripts/release_checksums.py $(RELEASE_CHECKSUMS)

# a file of another release, and a row that the record does not hold
release-checksums-cases:
	! $(PYTHON_EXE) $(ROOT)/scripts/release_checksums.py $(RELEASE_1_0) 'slice ``final.def``' $(BUILD)/engine/final.def
	! $(PYTHON_EXE) $(ROOT)/scripts/release_checksums.py $(RELEASE_1_0) 'slice ``final.odb``' $(BUILD)/slice/final.def

# picture of release 1.2's routed engine
doc/images/engine_lp.png: $(BUILD)/engine_lp/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(LP_SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl
