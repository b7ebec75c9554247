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
