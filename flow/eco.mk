# release 1.1: byte writes to the token table, as a metal-only change of the
# released engine
# The released RTL, model and benches stay as they are. eco/*.patch is
# applied, in name order, to a copy of them under build/eco/source, which
# the change's synthesis, benches and sign-off read.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED := rtl model tb macros tests/top

.PHONY: eco-source eco-top-benches

$(KEYS)/eco_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(ECO_PATCHES)

$(ECO_SOURCE)/.done: $(KEYS)/eco_source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cd $(ROOT) && cp -r rtl model tb macros $(ECO_SOURCE)/ && cp -r tests/top $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	! find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

eco-source: $(ECO_SOURCE)/.done

# unit benches of the changed register block
eco-top-benches: $(ECO_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(ECO_SOURCE)/rtl KIT=$(ECO_SOURCE)/tb/kit \
		BENCHES=$(ECO_SOURCE)/tests/top BUILD=$(ECO_DIR)/top_tests

# synthesis of the changed engine, the reference of the change's equivalence
eco/engine_TOP := $(engine_TOP)
eco/engine_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv) $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
eco/engine_PARAMETERS := $(engine_PARAMETERS)
eco/engine_RESETS := $(engine_RESETS)
eco/engine_SDC = $(engine_SDC)

$(KEYS)/eco_synth.key: FORCE $(ECO_SOURCE)/.done
	@$(STAMP) $@ "$(eco/engine_TOP) $(DONT_USE) $(SLOW_LIBS) $(SLICE_LIB_SLOW)" \
		$(ROOT)/tools/synth.tcl $(KEYS)/platform.key $(eco/engine_RTL) $(eco/engine_SDC) $(SLICE_LIB_SLOW)

$(ECO_DIR)/engine/synth.v: SLOW_LIBS += $(SLICE_LIB_SLOW)
$(ECO_DIR)/engine/synth.v: $(KEYS)/eco_synth.key $(PLATFORM_DONE)
	$(call synthesize,eco/engine)

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/engine/synth.v

# the change on release 1.0's routed engine
# The start is release 1.0's engine DEF, which must have the checksum that
# the release record gives. The change's layout follows in four steps: the
# edit on the spare cells, the routing of the changed nets alone, the
# splice into the released layout, and the database, netlist and timing.
ECO_ENGINE := $(ECO_DIR)/engine
ECO_WORK := $(ECO_ENGINE)/work
ECO_START := $(BUILD)/engine/final.def
RELEASE_1_0 := $(ROOT)/runs/release-1.0.rst
# spares within this distance of the register block, and M5 and above held
ECO_SPARE_REACH_UM := 50
ECO_HELD_LAYER := M5
ECO_HELD_LEVEL := 5
ECO_LANE_HOLD_BUFFERS := 1
# The router's first two seeds left two end-of-line markers between a held
# via of a changed net and a fixed neighbour; the third routes clean.
ECO_ROUTE_SEED := 3
ECO_SCRIPTS := $(addprefix $(ROOT)/eco/,byte_write.tcl route_changed.tcl splice_nets.py finish.tcl scan_chains.py)
ECO_VARIABLES = PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) ECO_WORK=$(ECO_WORK) \
	ECO_HELD_LAYER=$(ECO_HELD_LAYER) ECO_SPARE_REACH_UM=$(ECO_SPARE_REACH_UM) \
	ECO_LANE_HOLD_BUFFERS=$(ECO_LANE_HOLD_BUFFERS)

$(ECO_ENGINE)/start.sha256: $(ECO_START) $(RELEASE_1_0)
	@mkdir -p $(@D)
	@expected=$$(sed -n '/engine ``final.def``/{n;s/.*``\([0-9a-f]*\)``.*/\1/p}' $(RELEASE_1_0)); \
	actual=$$(sha256sum $(ECO_START) | cut -d' ' -f1); \
	echo "start $(ECO_START): $$actual, release 1.0: $$expected"; \
	test -n "$$expected" -a "$$actual" = "$$expected" || { echo "FAIL the start is not release 1.0's engine"; exit 1; }; \
	echo $$actual > $@

$(KEYS)/eco_layout.key: FORCE $(ECO_ENGINE)/start.sha256
	@$(STAMP) $@ "$(ECO_SPARE_REACH_UM) $(ECO_HELD_LAYER) $(ECO_LANE_HOLD_BUFFERS) $(ECO_ROUTE_SEED)" $(ECO_START) $(ECO_SCRIPTS) \
		$(SLICE_LEF) $(KEYS)/platform.key $(BUILD)/engine/scan_chains.txt

$(ECO_ENGINE)/eco_settings.tcl: $(KEYS)/eco_layout.key
	@mkdir -p $(@D)
	$(engine_ORFS) $(addprefix print-,$(ECO_SETTINGS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@

$(ECO_ENGINE)/final.def: $(KEYS)/eco_layout.key $(ECO_ENGINE)/eco_settings.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	$(ECO_VARIABLES) ECO_START_DEF=$(ECO_START) $(LAYOUT_SCRIPT) $(ROOT)/eco/byte_write.tcl \
		> $(ECO_WORK)/byte_write.log 2>&1 || { grep -E 'FLW|rror' $(ECO_WORK)/byte_write.log | tail; exit 1; }
	@grep -h 'FLW-098' $(ECO_WORK)/byte_write.log
	$(ECO_VARIABLES) ECO_EDITED_DEF=$(ECO_WORK)/edited.def ECO_NETS=$(ECO_WORK)/nets.tsv ECO_TOP_LAYER=M4 \
	ECO_BOTTOM_LAYER=M2 ECO_WINDOW_MARGIN_UM=10 ECO_ROUTE_SEED=$(ECO_ROUTE_SEED) ECO_ROUTE_ARGS= \
		$(LAYOUT_SCRIPT) $(ROOT)/eco/route_changed.tcl > $(ECO_WORK)/route.log 2>&1 \
		|| { grep -E 'FLW|rror' $(ECO_WORK)/route.log | tail; exit 1; }
	@grep -h 'FLW-09[89]' $(ECO_WORK)/route.log
	$(PYTHON_EXE) $(ROOT)/eco/splice_nets.py $(ECO_START) $(ECO_WORK)/routed.def $(ECO_WORK)/nets.tsv \
		$(ECO_HELD_LEVEL) $(ECO_WORK)/final.def
	$(ECO_VARIABLES) ECO_SETTINGS=$(ECO_ENGINE)/eco_settings.tcl ECO_FINAL_DEF=$(ECO_WORK)/final.def \
	ECO_FINAL_ODB=$(ECO_ENGINE)/final.odb ECO_FINAL_NETLIST=$(ECO_ENGINE)/final.v SDC=$(BUILD)/engine/final.sdc \
	ECO_SPEF=$(ECO_WORK)/eco.spef ECO_CELLS=$(ECO_WORK)/eco_cells.tsv \
		$(LAYOUT_SCRIPT) $(ROOT)/eco/finish.tcl > $(ECO_WORK)/finish.log 2>&1 \
		|| { grep -E '^ECO|FLW|rror' $(ECO_WORK)/finish.log | tail; exit 1; }
	@grep -h '^ECO' $(ECO_WORK)/finish.log
	$(PYTHON_EXE) $(ROOT)/eco/scan_chains.py $(BUILD)/engine/scan_chains.txt $(ECO_WORK)/chain_insert.txt \
		$(ECO_ENGINE)/scan_chains.txt
	cp $(ECO_WORK)/eco_cells.tsv $(ECO_WORK)/nets.tsv $(ECO_ENGINE)/
	mv $(ECO_WORK)/final.def $@

# GDS of the change, merged by the flow in a variant of its own and written
# again without time stamps
ECO_VARIANT_RESULTS := $(engine_WORK)/results/asap7/engine/eco

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.def $(BUILD)/slice/final.gds $(ROOT)/eco/write_gds.py
	rm -rf $(ECO_VARIANT_RESULTS) $(engine_WORK)/objects/asap7/engine/eco
	mkdir -p $(ECO_VARIANT_RESULTS) $(engine_WORK)/logs/asap7/engine/eco
	cp $(ECO_ENGINE)/final.def $(ECO_VARIANT_RESULTS)/6_final.def
	$(engine_ORFS) FLOW_VARIANT=eco do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -5 $(ECO_WORK)/gds.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/eco/write_gds.py $(ECO_VARIANT_RESULTS)/6_final.gds $@

.PHONY: eco-final
eco-final: $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.gds

# picture of the change
doc/images/engine_eco.png: $(ECO_ENGINE)/final.def $(ROOT)/eco/picture.tcl
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) ECO_NETS=$(ECO_ENGINE)/nets.tsv IMAGE=$(ROOT)/$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/eco/picture.tcl

# worst paths through the change in each mode, flat on sign-off's parasitics
ECO_CHANGE_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))

.PHONY: eco-change-timing $(addprefix eco-change-timing-,$(ECO_CHANGE_RUNS))
eco-change-timing: $(addprefix eco-change-timing-,$(ECO_CHANGE_RUNS))
$(addprefix eco-change-timing-,$(ECO_CHANGE_RUNS)): eco-change-timing-%: $(PLATFORM_DONE)
	@mkdir -p $(ECO_DIR)/figures
	@$(call flat_inputs,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	FLAT_ENGINE_NETLIST=$(ECO_ENGINE)/final.v \
	FLAT_ENGINE_SPEF=$(BUILD)/signoff/engine_eco/parasitics/$(call spef_corner,$(word 2,$(subst -, ,$*))).spef \
	ECO_CELLS=$(ECO_ENGINE)/eco_cells.tsv $(FLAT_TIMER) $(ROOT)/eco/report_change.tcl \
		> $(ECO_DIR)/figures/change_timing_$*.log 2>&1; status=$$?; \
	grep -E '^(PATH|PASS|FAIL|parasitics:)' $(ECO_DIR)/figures/change_timing_$*.log; \
	[ $$status = 0 ] || { tail -3 $(ECO_DIR)/figures/change_timing_$*.log; exit 1; }
# figures of the changed engine
# Each figure reads the change's final files beside release 1.0's slice and
# fails where one of them is missing. The results go to build/eco/figures.
ECO_FIGURES := $(ECO_DIR)/figures
ECO_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),eco-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),eco-clock-tree-$(corner))

.PHONY: eco-figures eco-flat-timing eco-clock-tree eco-scan eco-four-state eco-four-state-rtl \
	eco-four-state-netlist eco-targets $(ECO_FLAT_FIGURES)

eco-figures: eco-flat-timing eco-clock-tree eco-scan eco-four-state eco-targets

# flat timing and clock tree
# Each corner takes sign-off's extraction of the changed engine at that
# corner, with the same fallback as the released engine's figures.
eco-flat-timing: $(filter eco-flat-timing-%,$(ECO_FLAT_FIGURES))
eco-clock-tree: $(filter eco-clock-tree-%,$(ECO_FLAT_FIGURES))

$(ECO_FLAT_FIGURES): eco-%:
	@$(MAKE) --no-print-directory $* FIGURES_DIR=$(ECO_FIGURES) FLAT_ENGINE_NETLIST=$(ECO_ENGINE)/final.v \
		FLAT_ENGINE_SPEF=$(or $(FLAT_ENGINE_SPEF),$(call flat_spef,engine_eco,$(lastword $(subst -, ,$*))))

# scan shift, with every top chain as long as the change's chain file lists
eco-scan: $(PLATFORM_DONE)
	@mkdir -p $(ECO_FIGURES)
	VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	CHAIN_LIST=$(ECO_ENGINE)/scan_chains.txt $(ROOT)/flow/common/scan_shift.sh $(ECO_ENGINE)/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(ECO_FIGURES)/scan_shift $(engine_BLOCK_NETLISTS) \
		> $(ECO_FIGURES)/scan_shift.log 2>&1 || { tail -20 $(ECO_FIGURES)/scan_shift.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(ECO_FIGURES)/scan_shift.log

# four-state simulation of the patched RTL and of the final netlists
eco-four-state: eco-four-state-rtl eco-four-state-netlist

eco-four-state-rtl eco-four-state-netlist: eco-%: $(ECO_SOURCE)/.done
	@$(MAKE) --no-print-directory $* FIGURES_DIR=$(ECO_FIGURES) FOUR_STATE_SOURCE=$(ECO_SOURCE) \
		FOUR_STATE_NETLISTS="$(ECO_ENGINE)/final.v $(BUILD)/slice/final.v"

# floorplan, channel and scan targets
eco-targets:
	@$(MAKE) --no-print-directory targets-engine FIGURES_DIR=$(ECO_FIGURES) CHECK_DEF_engine=$(ECO_ENGINE)/final.def

# hand-off of the changed engine
# build/handoff/engine_eco holds the engine's set of files, made from the
# change's final layout and its own sign-off run, under the engine's names.
engine_eco_TOP := $(engine_TOP)
engine_eco_SDC = $(engine_SDC)

$(eval $(call handoff_rules,engine_eco,$(ECO_ENGINE),engine,1.1))
$(eval $(call engine_handoff_rules,engine_eco,$(ECO_DIR)/pins))

# edge pin tables of the changed engine, which sign-off holds equal to doc/pins
ECO_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(ECO_DIR)/pins/engine_$(edge).csv)

.PHONY: eco-pin-tables
eco-pin-tables: $(ECO_PIN_TABLES)

$(ECO_PIN_TABLES): $(ECO_DIR)/pins/engine_%.csv: $(ECO_ENGINE)/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

handoff: handoff-engine_eco
