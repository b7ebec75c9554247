# release 1.4: release 1.1's function with the store on the single-port SRAM
# The released RTL, model and benches stay as they are. eco/*.patch,
# lp/*.patch and then sp/*.patch are applied, in name order, to a copy of
# them under build/sp/source, which 1.4's synthesis, benches and sign-off
# read.
SP_DIR := $(BUILD)/sp
SP_SOURCE := $(SP_DIR)/source
SP_PATCHES = $(LP_PATCHES) $(sort $(wildcard $(ROOT)/sp/*.patch))

.PHONY: sp-source

$(KEYS)/sp_source.key: FORCE
	@$(STAMP) $@ "$(ECO_COPIED)" $(addprefix $(ROOT)/,$(ECO_COPIED)) $(SP_PATCHES)

$(SP_SOURCE)/.done: $(KEYS)/sp_source.key
	rm -rf $(SP_SOURCE)
	mkdir -p $(SP_SOURCE)/tests
	cd $(ROOT) && cp -r $(filter-out tests/top,$(ECO_COPIED)) $(SP_SOURCE)/ && cp -r tests/top $(SP_SOURCE)/tests/
	for patch in $(SP_PATCHES); do \
		echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(SP_SOURCE) < $$patch || exit 1; \
	done
	! find $(SP_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

sp-source: $(SP_SOURCE)/.done

# macro views
# The LEF is the platform copy's. The Liberty is the derivative's own copy
# of the kit's view without internal power, because sign-off charges the
# stated macro power on top of it. It is made from the kit's file, not from
# the shared platform copy, which other releases delete and rebuild.
SP_MACRO := fakeram7_64x256
SP_MACRO_LEF := $(PLATFORM_DIR)/lef/$(SP_MACRO).lef
SP_MACRO_KIT_LIBERTY := $(PLATFORM_SOURCE)/lib/NLDM/$(SP_MACRO).lib
SP_MACRO_LIBERTY := $(SP_DIR)/lib/$(SP_MACRO).lib
SP_LIBERTY_SCRIPT := $(ROOT)/scripts/macro_liberty.py

$(KEYS)/sp_liberty.key: FORCE
	@$(STAMP) $@ "" $(SP_LIBERTY_SCRIPT) $(SP_MACRO_KIT_LIBERTY)

$(SP_MACRO_LIBERTY): $(KEYS)/sp_liberty.key
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(SP_LIBERTY_SCRIPT) copy $(SP_MACRO_KIT_LIBERTY) $@.new
	mv $@.new $@

# libraries of the derivative's synthesis and timing
SP_SLOW_LIBS := $(filter-out %/fakeregfile_64x64.lib,$(SLOW_LIBS)) $(SP_MACRO_LIBERTY)

# Every flow level and sign-off configuration of the derivative reads the
# macro's Liberty without internal power. The flows' library lists are
# asked of the flow itself.
SP_CONFIGURATIONS = $(wildcard $(ROOT)/signoff/slice_sp.toml $(ROOT)/signoff/engine_sp.toml)
SP_LIBERTY_LEVELS := slice_sp

.PHONY: sp-liberty sp-liberty-check sp-liberty-check-cases
sp-liberty: $(SP_MACRO_LIBERTY)

sp-liberty-check: $(SP_MACRO_LIBERTY)
	@flow_libs=""; \
	for level in $(SP_LIBERTY_LEVELS); do \
		found=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$$level/config.mk \
			WORK_HOME=$(BUILD)/flow_$$level PROJECT_ROOT=$(ROOT) print-SLOW_LIB_FILES print-FAST_LIB_FILES \
			| tr ' ' '\n' | grep '/$(SP_MACRO)\.lib$$'); \
		test -n "$$found" || { echo "FAIL the flow of $$level reads no Liberty of $(SP_MACRO)"; exit 1; }; \
		flow_libs="$$flow_libs $$found"; \
	done; \
	cd $(ROOT) && $(PYTHON_EXE) $(SP_LIBERTY_SCRIPT) check --macro $(SP_MACRO) $(SP_MACRO_LIBERTY) \
		$$(for path in $$flow_libs; do echo --flow $$path; done) $(addprefix --config ,$(SP_CONFIGURATIONS))

# the kit's own view, read in place, still has its internal power
sp-liberty-check-cases:
	@mkdir -p $(SP_DIR)/cases
	! $(PYTHON_EXE) $(SP_LIBERTY_SCRIPT) check $(SP_MACRO_KIT_LIBERTY) > $(SP_DIR)/cases/liberty_check.log 2>&1
	grep -q '^FAIL .*internal_power' $(SP_DIR)/cases/liberty_check.log
	! $(PYTHON_EXE) $(SP_LIBERTY_SCRIPT) check $(SP_DIR)/cases/missing.lib > $(SP_DIR)/cases/liberty_missing.log 2>&1
	grep -q '^FAIL .*cannot read' $(SP_DIR)/cases/liberty_missing.log
	@cat $(SP_DIR)/cases/liberty_check.log

# slice
slice_sp_TOP := $(slice_TOP)
slice_sp_RTL = $(sort $(wildcard $(SP_SOURCE)/rtl/lib/*.sv) $(wildcard $(SP_SOURCE)/rtl/slice/*.sv))
slice_sp_PARAMETERS := $(slice_PARAMETERS)
slice_sp_RESETS := $(slice_RESETS)
slice_sp_SDC = $(ROOT)/constraints/slice_sp_flow.sdc
slice_sp_FLOORPLAN_FILES := $(ROOT)/flow/slice/pins.tcl $(ROOT)/flow/slice/store_vias.tcl \
	$(ROOT)/flow/slice/check_taps.tcl $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/slice/config.mk \
	$(addprefix $(ROOT)/flow/slice_sp/,config.mk floorplan.tcl macros.tcl pdn.tcl) \
	$(SP_MACRO_LIBERTY)
slice_sp_PLACE_FILES := $(slice_PLACE_FILES) $(addprefix $(ROOT)/flow/slice_sp/,config.mk stage_start.tcl \
	global_place_end.tcl) \
	$(ROOT)/tools/power_test.tcl $(LP_DIR)/power_test/slice_ports.vcd
slice_sp_CTS_FILES := $(slice_CTS_FILES) $(addprefix $(ROOT)/flow/slice_sp/,config.mk clock_tree_start.tcl \
	clock_tree_repair.tcl) $(ROOT)/flow/common/scan_reorder.tcl $(ROOT)/tools/slice_sp_layout.mk
slice_sp_ROUTE_FILES := $(slice_ROUTE_FILES) $(addprefix $(ROOT)/flow/slice_sp/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/power_test.tcl $(ROOT)/tools/hold_missed_only.tcl
slice_sp_ECO_FILES := $(slice_ECO_FILES) $(addprefix $(ROOT)/flow/slice_sp/,config.mk global_route_start.tcl) \
	$(ROOT)/tools/hold_missed_only.tcl
slice_sp_GDS_PREFIX := $(slice_GDS_PREFIX)
# the placed timing report reads the macro's Liberty copy after the platform's views
slice_sp_BLOCK_LIBERTY = $(SP_MACRO_LIBERTY)
# the scan shift compiles the bank's model beside the netlist
slice_sp_BLOCK_NETLISTS = $(SP_SOURCE)/macros/$(SP_MACRO).sv

# synthesis reads the macro's Liberty copy in place of the register file's
$(KEYS)/slice_sp_synth.key: $(SP_SOURCE)/.done
$(KEYS)/slice_sp_macro.key: FORCE $(SP_MACRO_LIBERTY)
	@$(STAMP) $@ "$(SP_SLOW_LIBS)" $(SP_MACRO_LIBERTY)

$(BUILD)/slice_sp/synth.v: SLOW_LIBS := $(SP_SLOW_LIBS)
$(BUILD)/slice_sp/synth.v: $(KEYS)/slice_sp_macro.key

$(eval $(call level_rules,slice_sp))
$(eval $(call layout_rules,slice_sp))

# each view of the slice reads the macro's Liberty copy
SP_SLICE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/slice_sp/lgu_slice_$(corner).lib)
$(SP_SLICE_VIEWS): $(SP_MACRO_LIBERTY)
$(SP_SLICE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(SP_MACRO_LIBERTY)

# the layout prices power on release 1.2's bench run of the ports, since
# the ports and their cycle behaviour are the same
$(KEYS)/slice_sp_place.key: $(LP_DIR)/power_test/slice_ports.vcd

# the slice's flow through global placement, as continuous integration runs it
.PHONY: sp-ci-place
sp-ci-place: $(BUILD)/slice_sp/floorplan.odb $(LP_DIR)/power_test/slice_ports.vcd
	$(slice_sp_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DATABASE=$(slice_sp_RESULTS)/3_3_place_gp.odb SDC=$(slice_sp_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LIBERTY=$(SP_MACRO_LIBERTY) LOG_DIR=$(slice_sp_WORK)/logs/asap7/slice_sp/base \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/check_place.tcl

# floorplan and scan targets of a placed slice
# The settings files are listed in the order in which the flow reads them.
SP_TARGETS_CONFIG := $(addprefix $(ROOT)/flow/,slice/config.mk slice/place.mk slice/cts.mk slice/route.mk \
	slice_sp/config.mk)
sp_targets = CHECK_LEVEL=slice_sp CHECK_DEF=$(1) CHECK_STITCHED=1 CHECK_CONFIG='$(2)' \
	$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl

# bank 1 turned to face away from the channel, a buffer in bank 0's
# keep-out and chains of one flop, then the same DEF with the flow's halo
# set to zero
SP_TARGETS_CASE := $(ROOT)/tests/cases/check_targets_sp_flipped_bank.def

.PHONY: sp-targets-cases
sp-targets-cases: $(PLATFORM_DONE)
	@mkdir -p $(SP_DIR)/cases
	! $(call sp_targets,$(SP_TARGETS_CASE),$(SP_TARGETS_CONFIG)) > $(SP_DIR)/cases/targets.log 2>&1
	grep -q '^fail macro_orientation: .*, bank 1 MY at (65.772, 52.272) with pins east; target' $(SP_DIR)/cases/targets.log
	grep -q '^fail keepout: 1 cells within 1.0 um of a macro' $(SP_DIR)/cases/targets.log
	grep -q '^fail scan_chains: lengths 1 1 1 1 for 4 scan flops, target 4 of 658' $(SP_DIR)/cases/targets.log
	! $(call sp_targets,$(SP_TARGETS_CASE),$(SP_TARGETS_CONFIG) $(ROOT)/tests/cases/check_targets_sp_no_halo.mk) \
		> $(SP_DIR)/cases/targets_no_halo.log 2>&1
	grep -q '^fail keepout_setting: macro halo 0 by 0 um, target 1.0 um' $(SP_DIR)/cases/targets_no_halo.log
	@grep -h '^fail' $(SP_DIR)/cases/targets.log $(SP_DIR)/cases/targets_no_halo.log

# views of the slice that the engine reads
SP_SLICE_LEF := $(BUILD)/slice_sp/lgu_slice.lef
SP_SLICE_LIB_SLOW := $(BUILD)/slice_sp/lgu_slice_slow.lib
SP_SLICE_LIB_TYPICAL := $(BUILD)/slice_sp/lgu_slice_typical.lib
SP_SLICE_LIB_FAST := $(BUILD)/slice_sp/lgu_slice_fast.lib
SP_SLICE_GDS := $(BUILD)/slice_sp/final.gds
SP_SLICE_NETLIST := $(BUILD)/slice_sp/final.v

# pin access on the banks' 48 nm M4 pins
# The router's own result, with its logs, and the final layout are both
# read, since the post-route ECO routes again.
$(BUILD)/slice_sp/route.def: $(BUILD)/slice_sp/route.odb
	DATABASE=$< DEF=$@ $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_def.tcl

SP_PIN_ACCESS = $(PYTHON_EXE) $(ROOT)/scripts/bank_pin_access.py --lef $(SP_MACRO_LEF) --macro $(SP_MACRO)
SP_ROUTE_LOGS = $(addprefix $(slice_sp_WORK)/logs/asap7/slice_sp/base/,5_1_grt.log 5_2_route.log)

.PHONY: sp-pin-access sp-pin-access-cases
sp-pin-access: $(BUILD)/slice_sp/route.def $(BUILD)/slice_sp/final.odb
	$(SP_PIN_ACCESS) $(addprefix --log ,$(SP_ROUTE_LOGS)) $(BUILD)/slice_sp/route.def
	$(SP_PIN_ACCESS) $(BUILD)/slice_sp/final.def

# one bank pin's net left without its routing
sp-pin-access-cases: $(BUILD)/slice_sp/route.def
	@mkdir -p $(SP_DIR)/cases
	awk '/^NETS /{nets=1} nets && index($$0, "store_bank\\[1\\].sram.memory rd_out[0] )") {print $$0 " ;"; skip=1; next} \
		skip {if ($$0 ~ /; *$$/) skip=0; next} {print}' $< > $(SP_DIR)/cases/pin_access_unrouted.def
	! $(SP_PIN_ACCESS) $(SP_DIR)/cases/pin_access_unrouted.def > $(SP_DIR)/cases/pin_access.log 2>&1
	grep -q 'rd_out\[0\] is not reached by its routing' $(SP_DIR)/cases/pin_access.log
	@grep '^FAIL' $(SP_DIR)/cases/pin_access.log

# picture of the store channel of the routed slice
doc/images/slice_sp_channel.png: $(BUILD)/slice_sp/final.def $(ROOT)/flow/slice_sp/channel_picture.tcl
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit $(ROOT)/flow/slice_sp/channel_picture.tcl
