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

# figures of the changed engine
# Each figure reads the change's final files beside release 1.0's slice and
# fails where one of them is missing. The results go to build/eco/figures.
ECO_ENGINE := $(ECO_DIR)/engine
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
