# release 1.3: sign-off, own figures and hand-off
HS_FIGURES := $(HS_DIR)/figures
HS_RUNS := slice_hs engine_hs
HS_FLAT := FIGURES_DIR=$(HS_FIGURES) FLAT_ENGINE_NETLIST=$(BUILD)/engine_hs/final.v \
	FLAT_SLICE_NETLIST=$(BUILD)/slice_hs/final.v \
	FLAT_SDC_func=$(ROOT)/constraints/engine_hs_func.sdc FLAT_SDC_shift=$(ROOT)/constraints/engine_hs_shift.sdc

.PHONY: signoff-hs signoff-slice_hs signoff-engine_hs hs-pin-tables hs-scan hs-figures hs-flat-timing \
	hs-clock-tree hs-targets hs-vt-share hs-cell-classes hs-four-state hs-scan-hops hs-port-arrival \
	hs-power-classes hs-cure-classes hs-utilization hs-timing-classes handoff-hs check-views-hs

# edge pin tables of the engine, which sign-off holds equal to doc/pins
HS_PIN_TABLES := $(foreach edge,$(PIN_EDGES),$(BUILD)/engine_hs/pins/engine_$(edge).csv)

hs-pin-tables: $(HS_PIN_TABLES)

$(HS_PIN_TABLES): $(BUILD)/engine_hs/pins/engine_%.csv: $(BUILD)/engine_hs/final.def $(ROOT)/scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT)/scripts/pin_table.py $< $* $@

# sign-off of both levels
signoff-hs: signoff-engine_hs

signoff-slice_hs: signoff-lp
	$(MAKE) --no-print-directory -j 1 slice_hs-final slice_hs-views slice_hs-scan
	$(SIGNOFF) run signoff/slice_hs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine_hs: signoff-slice_hs
	$(MAKE) --no-print-directory -j 1 engine_hs-final hs-scan hs-pin-tables
	$(SIGNOFF) run signoff/engine_hs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# scan shift, with every top chain as long as the layout's chain file lists
hs-scan: $(PLATFORM_DONE) $(BUILD)/engine_hs/final.odb
	@mkdir -p $(HS_FIGURES)
	VERILATE='$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$(CELL_MODELS)' THREADS=$(NUM_CORES) \
	CHAIN_LIST=$(BUILD)/engine_hs/scan_chains.txt $(ROOT)/flow/common/scan_shift.sh $(BUILD)/engine_hs/final.v \
		$(ROOT)/flow/engine/scan_shift_tb.sv $(PLATFORM_DIR) $(HS_FIGURES)/scan_shift $(engine_hs_BLOCK_NETLISTS) \
		> $(HS_FIGURES)/scan_shift.log 2>&1 || { tail -20 $(HS_FIGURES)/scan_shift.log; exit 1; }
	@grep -E '^(netlist|block|chain 39|[0-9]+ chains as long|scan shift)' $(HS_FIGURES)/scan_shift.log

# the project's own figures of both levels, as release 1.2 measures them
hs-figures: hs-flat-timing hs-clock-tree hs-targets hs-vt-share hs-cell-classes hs-four-state hs-scan-hops \
	hs-port-arrival hs-power-classes hs-cure-classes hs-utilization hs-timing-classes hs-port-registers

HS_FLAT_FIGURES := $(foreach mode,$(FIGURE_MODES),$(foreach corner,$(FIGURE_CORNERS),hs-flat-timing-$(mode)-$(corner))) \
	$(foreach corner,$(FIGURE_CORNERS),hs-clock-tree-$(corner))

hs-flat-timing: $(filter hs-flat-timing-%,$(HS_FLAT_FIGURES))
hs-clock-tree: $(filter hs-clock-tree-%,$(HS_FLAT_FIGURES))

$(HS_FLAT_FIGURES): hs-%:
	@$(MAKE) --no-print-directory $* $(HS_FLAT) \
		FLAT_ENGINE_SPEF=$(call flat_spef,engine_hs,$(lastword $(subst -, ,$*))) \
		FLAT_SLICE_SPEF=$(call flat_spef,slice_hs,$(lastword $(subst -, ,$*)))

hs-targets:
	@$(MAKE) --no-print-directory targets FIGURES_DIR=$(HS_FIGURES) \
		CHECK_DEF_slice=$(BUILD)/slice_hs/final.def CHECK_DEF_engine=$(BUILD)/engine_hs/final.def

hs-vt-share:
	@$(MAKE) --no-print-directory vt-share VT_SHARE_SLICE=$(BUILD)/slice_hs/final.def \
		VT_SHARE_ENGINE=$(BUILD)/engine_hs/final.def

hs-cell-classes:
	@$(MAKE) --no-print-directory cell-classes-slice_hs cell-classes-engine_hs FIGURES_DIR=$(HS_FIGURES)

hs-four-state: $(HS_SOURCE)/.done
	@$(MAKE) --no-print-directory four-state FIGURES_DIR=$(HS_FIGURES) FOUR_STATE_SOURCE=$(HS_SOURCE) \
		FOUR_STATE_NETLISTS="$(BUILD)/engine_hs/final.v $(BUILD)/slice_hs/final.v"

hs-scan-hops: $(foreach run,$(HS_RUNS),hs-scan-hops-$(run))
hs-scan-hops-%: $(PLATFORM_DONE)
	@mkdir -p $(HS_FIGURES)
	@HOPS_DATABASE=$(BUILD)/$*/final.odb HOPS_SDC=$($*_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LIBERTY='$($*_BLOCK_LIBERTY)' HOPS_TOLERANCE=$(LP_HOPS_TOLERANCE) \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/scan_hops.tcl > $(HS_FIGURES)/scan_hops_$*.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(HS_FIGURES)/scan_hops_$*.log; exit $$status

# The arrival is measured and handed off. The chip takes release 1.3 as a
# part of its own, so it is not held to release 1.0's figures.
hs-port-arrival:
	@$(MAKE) --no-print-directory port-arrival-engine_hs FIGURES_DIR=$(HS_FIGURES) \
		PORT_ARRIVAL_SDC=$(ROOT)/constraints/engine_hs_func.sdc PORT_ARRIVAL_REFERENCE=

hs-power-classes:
	@$(MAKE) --no-print-directory power-classes-slice_hs power-classes-engine_hs FIGURES_DIR=$(HS_FIGURES)

hs-cure-classes:
	@$(MAKE) --no-print-directory cure-classes-engine_hs FIGURES_DIR=$(HS_FIGURES)

# slice utilization at the floorplan, which the floorplan step also holds
# to 52% within one point
hs-utilization:
	@grep -h 'FLW-0902' $(BUILD)/flow_slice_hs/logs/asap7/slice_hs/base/2_1_floorplan.log \
		|| { echo "FAIL hs-utilization: no utilization line in the slice's floorplan log"; exit 1; }

# failing setup endpoints by class at SS in the functional mode, on
# sign-off's databases and extraction, as the study of release 1.2's
# layouts at 0.833 ns counted them
hs-timing-classes: $(foreach level,slice engine flat,hs-timing-classes-$(level))

timing_classes_run = TIMING_CLASSES_DATABASE=$(BUILD)/signoff/$(1)/layout/final.odb \
	TIMING_CLASSES_SPEF=$(BUILD)/signoff/$(1)/parasitics/SS.spef TIMING_CLASSES_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	TIMING_CLASSES_CORNER=SS TIMING_CLASSES_BLOCK_LIBERTY=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/scripts/timing_classes.tcl

hs-timing-classes-slice hs-timing-classes-engine: hs-timing-classes-%: $(PLATFORM_DONE)
	@mkdir -p $(HS_FIGURES)
	@$(call timing_classes_run,$*_hs,$(if $(filter engine,$*),$(HS_SLICE_LIB_SLOW))) \
		> $(HS_FIGURES)/timing_classes_$*.log 2>&1; \
	status=$$?; sed -n '/^class /p;/^CLASS /p;/^PASS/p;/^FAIL/p' $(HS_FIGURES)/timing_classes_$*.log; exit $$status

hs-timing-classes-flat: $(PLATFORM_DONE)
	@mkdir -p $(HS_FIGURES)
	@$(call flat_inputs,func,slow) FLAT_SDC=$(ROOT)/constraints/engine_hs_func.sdc \
		FLAT_ENGINE_NETLIST=$(BUILD)/engine_hs/final.v FLAT_SLICE_NETLIST=$(BUILD)/slice_hs/final.v \
		FLAT_ENGINE_SPEF=$(call flat_spef,engine_hs,slow) FLAT_SLICE_SPEF=$(call flat_spef,slice_hs,slow) \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/timing_classes.tcl > $(HS_FIGURES)/timing_classes_flat.log 2>&1; \
	status=$$?; sed -n '/^class /p;/^CLASS /p;/^PASS/p;/^FAIL/p' $(HS_FIGURES)/timing_classes_flat.log; exit $$status

# hand-off
$(eval $(call handoff_rules,slice_hs,,slice_hs,1.3))
$(eval $(call handoff_rules,engine_hs,,engine_hs,1.3))

# each of the engine's views reads the slice's view of the same corner
$(foreach corner,$(HANDOFF_CORNERS),$(engine_hs_HANDOFF)/lgu_engine_$(corner).lib): \
	$(engine_hs_HANDOFF)/lgu_engine_%.lib: $(slice_hs_HANDOFF)/lgu_slice_%.lib
$(foreach corner,$(HANDOFF_CORNERS),$(engine_hs_HANDOFF)/lgu_engine_$(corner).lib): \
	private export VIEW_BLOCK_LIBERTY = $(slice_hs_HANDOFF)/lgu_slice_$*.lib

$(engine_hs_HANDOFF)/engine_%.csv: $(BUILD)/engine_hs/pins/engine_%.csv
	@mkdir -p $(@D)
	cp $< $@

# chain lists, from which the chip generates its scan patterns again
$(foreach run,$(HS_RUNS),$($(run)_HANDOFF)/scan_chains.txt): $(HANDOFF_DIR)/%/scan_chains.txt: $(KEYS)/handoff_%.key
	@mkdir -p $(@D)
	cp $(BUILD)/$*/scan_chains.txt $@

$(slice_hs_HANDOFF)/MANIFEST.txt: $(slice_hs_HANDOFF)/scan_chains.txt
$(engine_hs_HANDOFF)/MANIFEST.txt: $(engine_hs_HANDOFF)/scan_chains.txt \
	$(foreach edge,$(PIN_EDGES),$(engine_hs_HANDOFF)/engine_$(edge).csv)

# engine's views against flat timing at SS and FF
check-views-hs: check-views-hs-slow check-views-hs-fast

check-views-hs-%: export CHECK_VIEW = $(engine_hs_HANDOFF)/lgu_engine_$*.lib
check-views-hs-%: FIGURES_DIR = $(HS_FIGURES)
check-views-hs-%: FLAT_ENGINE_NETLIST = $(BUILD)/engine_hs/final.v
check-views-hs-%: FLAT_SLICE_NETLIST = $(BUILD)/slice_hs/final.v
check-views-hs-%: FLAT_ENGINE_SPEF = $(call flat_spef,engine_hs,$*)
check-views-hs-%: FLAT_SLICE_SPEF = $(call flat_spef,slice_hs,$*)
check-views-hs-%: FLAT_SDC_func = $(ROOT)/constraints/engine_hs_func.sdc
check-views-hs-%: $(engine_hs_HANDOFF)/lgu_engine_%.lib $(PLATFORM_DONE)
	$(call flat_run,check_views,func,$*,check_views_$*)

handoff-hs: handoff-slice_hs handoff-engine_hs check-views-hs

handoff: handoff-hs

# release 1.2's layouts join the checksums of the earlier releases
RELEASE_1_2 := $(ROOT)/runs/release-1.2.rst
RELEASE_CHECKSUMS += \
	$(RELEASE_1_2) 'release 1.2 slice ``final.def``' $(BUILD)/slice_lp/final.def \
	$(RELEASE_1_2) 'release 1.2 engine ``final.def``' $(BUILD)/engine_lp/final.def

# picture of release 1.3's routed engine
doc/images/engine_hs.png: $(BUILD)/engine_hs/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(HS_SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

# registers and clock gates that the valid and ready inputs reach within a
# cycle, by their distance from the pin
HS_PORT_REGISTERS_PORTS := wgt_valid act_valid res_ready
HS_PORT_REGISTERS_REACH_UM := 20

.PHONY: hs-port-registers hs-port-registers-cases
hs-port-registers:
	@mkdir -p $(HS_FIGURES)
	@PORT_REGISTERS_DATABASE=$(BUILD)/engine_hs/final.odb PORT_REGISTERS_PORTS='$(HS_PORT_REGISTERS_PORTS)' \
	PORT_REGISTERS_REACH_UM=$(HS_PORT_REGISTERS_REACH_UM) $(LAYOUT_SCRIPT) $(ROOT)/scripts/port_registers.tcl \
		> $(HS_FIGURES)/port_registers.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|  |PASS|FAIL)' $(HS_FIGURES)/port_registers.log; exit $$status

# a port that does not exist, and a port that reaches no register
hs-port-registers-cases:
	@mkdir -p $(HS_FIGURES)/cases
	! PORT_REGISTERS_DATABASE=$(BUILD)/engine_hs/final.odb PORT_REGISTERS_PORTS='wgt_valid no_such_port' \
	PORT_REGISTERS_REACH_UM=20 $(LAYOUT_SCRIPT) $(ROOT)/scripts/port_registers.tcl \
		> $(HS_FIGURES)/cases/port_registers.log 2>&1
	grep -q '^FAIL port_registers: no port no_such_port' $(HS_FIGURES)/cases/port_registers.log
	! PORT_REGISTERS_DATABASE=$(BUILD)/engine_hs/final.odb PORT_REGISTERS_PORTS='hreadyout' \
	PORT_REGISTERS_REACH_UM=20 $(LAYOUT_SCRIPT) $(ROOT)/scripts/port_registers.tcl \
		> $(HS_FIGURES)/cases/port_registers_output.log 2>&1
	grep -q '^FAIL port_registers: ' $(HS_FIGURES)/cases/port_registers_output.log
	@echo "every bad input was refused"
