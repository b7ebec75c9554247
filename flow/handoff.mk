# hand-off to chip integration
# build/handoff/LEVEL holds what integration receives of each level. It is
# made from the databases and parasitics that sign-off judged and never
# remakes them: each level's key hashes them without naming them as
# prerequisites, and the hand-off stops where one is missing.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typical fast
kit_corner = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1))))

.PHONY: handoff handoff-slice handoff-engine check-views check-views-cases pin-tables doc-pins

handoff: handoff-slice handoff-engine check-views

# $(call handoff_rules,RUN[,LAYOUT,LEVEL,RELEASE]) gives the files of
# build/handoff/RUN from the final database and GDS in LAYOUT (by default
# build/RUN) and the parasitics of sign-off's run RUN. The constraints are
# those of LEVEL (by default RUN), and the manifest names RELEASE if given.
define handoff_rules
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_LAYOUT := $(or $(2),$(BUILD)/$(1))
$(1)_SIGNED := $$($(1)_LAYOUT)/final.odb $$($(1)_LAYOUT)/final.gds \
	$(foreach corner,SS TT FF,$(BUILD)/signoff/$(1)/parasitics/$(corner).spef)
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$$($(1)_TOP),.gds .lef .v .pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,SS TT FF,_$(corner).spef)) \
	$$(addprefix $$($(1)_HANDOFF)/$(or $(3),$(1))_,flow.sdc func.sdc shift.sdc)

$(KEYS)/handoff_$(1).key: FORCE
	@for file in $$($(1)_SIGNED); do \
		test -s $$$$file || { echo "$$$$file is missing, and the hand-off takes it from sign-off"; exit 1; }; \
	done
	@$(STAMP) $$@ "" $$($(1)_SIGNED)

$$($(1)_HANDOFF)/$$($(1)_TOP).gds: $(KEYS)/handoff_$(1).key
	@mkdir -p $$(@D)
	cp $$($(1)_LAYOUT)/final.gds $$@

$$($(1)_HANDOFF)/$$($(1)_TOP).lef: $(KEYS)/handoff_$(1).key $(ROOT)/flow/common/write_abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	DATABASE=$$($(1)_LAYOUT)/final.odb LEF=$$@ $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_abstract.tcl \
		> $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }

$$($(1)_HANDOFF)/$$($(1)_TOP).v $$($(1)_HANDOFF)/$$($(1)_TOP).pg.v &: $(KEYS)/handoff_$(1).key \
		$(ROOT)/flow/common/write_netlists.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	DATABASE=$$($(1)_LAYOUT)/final.odb NETLIST=$$($(1)_HANDOFF)/$$($(1)_TOP).v \
	NETLIST_SUPPLY=$$($(1)_HANDOFF)/$$($(1)_TOP).pg.v $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_netlists.tcl \
		> $(HANDOFF_WORK)/$(1)/netlists.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/netlists.log; exit 1; }

# Each view is timed with sign-off's parasitics of its corner. The flow's
# own extraction, which its views use, put the engine's hold at the
# stream ports up to 17 ps from flat timing at FF.
$$($(1)_HANDOFF)/$$($(1)_TOP)_%.lib: $(KEYS)/handoff_$(1).key $(ROOT)/flow/common/write_views.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	DATABASE=$$($(1)_LAYOUT)/final.odb SDC=$$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$* \
	VIEW_SPEF=$(BUILD)/signoff/$(1)/parasitics/$$(call kit_corner,$$*).spef \
	VIEW_LIBERTY=$$@ VIEW_WORK=$(HANDOFF_WORK)/$(1)/views_$$* $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_views.tcl \
		> $(HANDOFF_WORK)/$(1)/views_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/views_$$*.log; exit 1; }

$$($(1)_HANDOFF)/$$($(1)_TOP)_%.spef: $(KEYS)/handoff_$(1).key
	@mkdir -p $$(@D)
	cp $(BUILD)/signoff/$(1)/parasitics/$$*.spef $$@

$$($(1)_HANDOFF)/$(or $(3),$(1))_%.sdc: $(ROOT)/constraints/$(or $(3),$(1))_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/MANIFEST.txt: $$($(1)_HANDOFF_FILES) $(ROOT)/scripts/handoff_manifest.py FORCE
	$(PYTHON_EXE) $(ROOT)/scripts/handoff_manifest.py $$($(1)_HANDOFF) $(BUILD)/signoff/$(1)/report.json $(ROOT)$(if $(4), $(4))

handoff-$(1): $$($(1)_HANDOFF)/MANIFEST.txt
endef

$(eval $(call handoff_rules,slice))
$(eval $(call handoff_rules,engine))

# $(call engine_handoff_rules,RUN,PIN_TABLES) gives the rest of an engine's
# hand-off: its views read the slice's view of the same corner, and its
# edge pin tables come from PIN_TABLES, the folder of engine_*.csv.
define engine_handoff_rules
$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/lgu_engine_$(corner).lib): \
	$$($(1)_HANDOFF)/lgu_engine_%.lib: $(slice_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_HANDOFF)/lgu_slice_$$*.lib

$$($(1)_HANDOFF)/engine_%.csv: $(2)/engine_%.csv
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/MANIFEST.txt: $(foreach edge,$(PIN_EDGES),$$($(1)_HANDOFF)/engine_$(edge).csv)
endef

# pin tables of the engine's stream edges
# doc/pins keeps the committed copies, which sign-off holds equal to these.
PIN_EDGES := east west
PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/pins/engine_$(edge).csv)

pin-tables: $(PIN_TABLES)

$(BUILD)/pins/engine_%.csv: $(BUILD)/engine/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

doc-pins: $(PIN_TABLES)
	cp $^ $(ROOT)/doc/pins/

$(eval $(call engine_handoff_rules,engine,$(BUILD)/pins))

# engine's views against flat timing at SS and FF
check-views: check-views-slow check-views-fast

check-views-%: export CHECK_VIEW = $(engine_HANDOFF)/lgu_engine_$*.lib
check-views-%: $(engine_HANDOFF)/lgu_engine_%.lib $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

# views with one wrong arc, a wrong output capacitance or none, which the
# check must refuse
check-views-cases: $(engine_HANDOFF)/lgu_engine_slow.lib $(PLATFORM_DONE)
	@mkdir -p $(FIGURES_DIR)/cases
	$(PYTHON_EXE) $(ROOT)/scripts/shift_view_arc.py $< $(FIGURES_DIR)/cases/lgu_engine_slow.lib 'wgt_data[7]' setup_rising 25
	! CHECK_VIEW=$(FIGURES_DIR)/cases/lgu_engine_slow.lib $(call flat_inputs,func,slow) \
		$(FLAT_TIMER) $(ROOT)/scripts/check_views.tcl > $(FIGURES_DIR)/cases/check_views.log 2>&1
	grep '^FAIL check_views: weight setup at slow differs by +2[0-9.]* ps at wgt_data\[7\]' $(FIGURES_DIR)/cases/check_views.log
	sed '/pin("res_data\[9\]")/,/capacitance :/s/^\( *capacitance : \).*/\112.5;/' $< > $(FIGURES_DIR)/cases/lgu_engine_slow_load.lib
	! CHECK_VIEW=$(FIGURES_DIR)/cases/lgu_engine_slow_load.lib $(call flat_inputs,func,slow) \
		$(FLAT_TIMER) $(ROOT)/scripts/check_views.tcl > $(FIGURES_DIR)/cases/check_views_load.log 2>&1
	grep '^FAIL check_views: result late at slow differs by +[0-9.]* ps at res_data\[9\]' $(FIGURES_DIR)/cases/check_views_load.log
	sed '/pin("res_data\[9\]")/,/capacitance :/{/^ *capacitance :/d}' $< > $(FIGURES_DIR)/cases/lgu_engine_slow_no_load.lib
	! CHECK_VIEW=$(FIGURES_DIR)/cases/lgu_engine_slow_no_load.lib $(call flat_inputs,func,slow) \
		$(FLAT_TIMER) $(ROOT)/scripts/check_views.tcl > $(FIGURES_DIR)/cases/check_views_no_load.log 2>&1
	grep '^FAIL check_views: res_data\[9\] has arcs but no capacitance in the view' $(FIGURES_DIR)/cases/check_views_no_load.log
