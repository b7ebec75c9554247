ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
SIGNOFF_SDC_DIR ?= /opt/signoff
PYTHON_EXE ?= python3

include $(ROOT)/tools/tools.mk

STAMP := $(ROOT)/flow/common/stamp.sh
KEYS := $(BUILD)/keys

.PHONY: all slice ci-place clean FORCE
all: slice

# run-time platform
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_DONE := $(PLATFORM_DIR)/.done

$(KEYS)/platform.key: FORCE
	@$(STAMP) $@ "" $(ROOT)/flow/common/make_platform.tcl $(PLATFORM_SOURCE)

$(PLATFORM_DONE): $(KEYS)/platform.key
	tclsh $(ROOT)/flow/common/make_platform.tcl $(PLATFORM_SOURCE) $(PLATFORM_DIR)
	touch $@

# libraries and cells
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
LIBERTY_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
	OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIBERTY_GROUPS)))) \
	$(LIBERTY_DIR)/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin and the flops with a set or clear have none
# either, so both stay out of the netlist. Scan flops and clock gates
# stay free.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# slice
slice_TOP := lgu_slice
slice_RTL = $(sort $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/slice/*.sv))
slice_PARAMETERS := LANES=8
slice_RESETS := rst_n
slice_SDC = $(firstword $(wildcard $(ROOT)/constraints/slice_flow.sdc) $(SLICE_STANDIN_SDC))
slice_FLOORPLAN_FILES := $(addprefix $(ROOT)/flow/slice/,config.mk floorplan.tcl pins.tcl macros.tcl \
	pdn.tcl store_vias.tcl check_taps.tcl) $(ROOT)/flow/common/scan_swap.tcl
slice_PLACE_FILES := $(ROOT)/flow/slice/place.mk $(ROOT)/flow/common/scan_stitch.tcl \
	$(ROOT)/flow/common/spare_cells.tcl
slice_CTS_FILES := $(addprefix $(ROOT)/flow/slice/,cts.mk clock_tree_start.tcl clock_tree_repair.tcl)
slice_ROUTE_FILES := $(ROOT)/flow/slice/route.mk
slice_ECO_FILES := $(ROOT)/flow/slice/cts.mk $(ROOT)/flow/slice/route.mk
# the slice's via cells are renamed, since the engine's GDS merges them
slice_GDS_PREFIX := lgu_slice_

# stage rules of one level
# $(call level_rules,LEVEL) gives build/LEVEL/synth.v, floorplan.odb,
# place.odb and place.def, each redone when its inputs' content changes.
define level_rules
$(1)_WORK := $(BUILD)/flow_$(1)
$(1)_RESULTS := $(BUILD)/flow_$(1)/results/asap7/$(1)/base
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/flow_$(1) \
	PROJECT_ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) SDC_FILE=$$($(1)_SDC) \
	DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOL_VARIABLES)

$(KEYS)/$(1)_synth.key: FORCE
	@$(STAMP) $$@ "$$($(1)_TOP) $$($(1)_PARAMETERS) $$($(1)_RESETS) $(DONT_USE) $(SLOW_LIBS)" \
		$(ROOT)/tools/synth.tcl $(KEYS)/platform.key $$($(1)_RTL) $$($(1)_SDC)

$(BUILD)/$(1)/synth.v: $(KEYS)/$(1)_synth.key $(PLATFORM_DONE)
	$$(call synthesize,$(1))

# Each key that hashes a built file names it as a prerequisite, so that the
# file is remade before it is hashed.
$(KEYS)/$(1)_floorplan.key: FORCE $(BUILD)/$(1)/synth.v
	@$(STAMP) $$@ "$(DONT_USE)" $(BUILD)/$(1)/synth.v $$($(1)_SDC) $$($(1)_FLOORPLAN_FILES) \
		$(KEYS)/platform.key

$(BUILD)/$(1)/floorplan.odb: $(KEYS)/$(1)_floorplan.key $(BUILD)/$(1)/synth.v
	rm -rf $$($(1)_RESULTS) $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects
	$$($(1)_ORFS) do-yosys do-1_synth do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@

$(KEYS)/$(1)_place.key: FORCE $(BUILD)/$(1)/floorplan.odb
	@$(STAMP) $$@ "" $(BUILD)/$(1)/floorplan.odb $$($(1)_PLACE_FILES)

$(BUILD)/$(1)/place.odb: $(KEYS)/$(1)_place.key $(BUILD)/$(1)/floorplan.odb
	$$($(1)_ORFS) do-place
	cp $$($(1)_RESULTS)/3_place.odb $$@

$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.odb
	DATABASE=$$< DEF=$$@ $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_def.tcl

$(BUILD)/$(1)/place_timing.rpt: $(BUILD)/$(1)/place.odb
	DATABASE=$$< SDC=$$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBERTY='$$($(1)_BLOCK_LIBERTY)' \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/report_timing.tcl > $$@

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place
$(1): $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place_timing.rpt
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.def
endef

# flow settings that the post-route ECO reads
ECO_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	RCX_RULES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL \
	PORT_BUFFER TECH_LEF SC_LEF ADDITIONAL_LEFS ECO_EXTRACTION

# later stages of a hardened level
# $(call layout_rules,LEVEL) gives build/LEVEL/cts.odb, route.odb, the final
# database, DEF, netlist and GDS, and the abstract and timing views.
define layout_rules
$(KEYS)/$(1)_cts.key: FORCE $(BUILD)/$(1)/place.odb
	@$(STAMP) $$@ "" $(BUILD)/$(1)/place.odb $$($(1)_CTS_FILES)

$(BUILD)/$(1)/cts.odb: $(KEYS)/$(1)_cts.key $(BUILD)/$(1)/place.odb
	$$($(1)_ORFS) do-cts
	cp $$($(1)_RESULTS)/4_cts.odb $$@

$(KEYS)/$(1)_route.key: FORCE $(BUILD)/$(1)/cts.odb
	@$(STAMP) $$@ "" $(BUILD)/$(1)/cts.odb $$($(1)_ROUTE_FILES)

$(BUILD)/$(1)/route.odb: $(KEYS)/$(1)_route.key $(BUILD)/$(1)/cts.odb
	$$($(1)_ORFS) do-route
	cp $$($(1)_RESULTS)/5_route.odb $$@

# post-route ECO
# The ECO reads the level's own flow settings, and its database goes to
# the final stage as 5_route.odb. The router's own result stays in
# 5_3_fillcell.odb and route.odb.
$(KEYS)/$(1)_eco.key: FORCE $(BUILD)/$(1)/route.odb
	@$(STAMP) $$@ "" $(BUILD)/$(1)/route.odb $(ROOT)/flow/common/eco.tcl $$($(1)_ECO_FILES)

$(BUILD)/$(1)/eco.odb: $(KEYS)/$(1)_eco.key $(BUILD)/$(1)/route.odb
	$$($(1)_ORFS) $$(addprefix print-,$(ECO_SETTINGS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$$$/set ::env(\1) {\2}/p' > $(BUILD)/$(1)/eco_settings.tcl
	DATABASE=$(BUILD)/$(1)/route.odb SDC=$$($(1)_RESULTS)/5_route.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_SETTINGS=$(BUILD)/$(1)/eco_settings.tcl ECO_DATABASE=$$@.new \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }
	@grep -h 'FLW-099[2-8]' $(BUILD)/$(1)/eco.log
	mv $$@.new $$@

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb
	cp $(BUILD)/$(1)/eco.odb $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.sdc $(BUILD)/$(1)/final.sdc
	cp $$($(1)_RESULTS)/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	cp $$($(1)_RESULTS)/6_final.odb $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/prefix_vias.py
	$$($(1)_ORFS) do-gds
	$$(if $$($(1)_GDS_PREFIX),$(PYTHON_EXE) $(ROOT)/flow/common/prefix_vias.py \
		$$($(1)_RESULTS)/6_final.gds $$@ $$($(1)_GDS_PREFIX),$$(if $$($(1)_GDS_NO_STAMPS),$(PYTHON_EXE) \
		$(ROOT)/eco/write_gds.py $$($(1)_RESULTS)/6_final.gds $$@,cp $$($(1)_RESULTS)/6_final.gds $$@))

$(BUILD)/$(1)/$$($(1)_TOP)_%.lib: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/write_views.tcl
	DATABASE=$$< SDC=$$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$* \
	VIEW_LIBERTY=$$@ VIEW_WORK=$(BUILD)/$(1)/views_$$* $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_views.tcl \
		> $(BUILD)/$(1)/views_$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_$$*.log; exit 1; }

$(BUILD)/$(1)/$$($(1)_TOP).lef: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/write_abstract.tcl
	DATABASE=$$< LEF=$$@ $(LAYOUT_SCRIPT) $(ROOT)/flow/common/write_abstract.tcl

$(BUILD)/$(1)/scan_shift.log: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/scan_shift.sh \
		$(ROOT)/flow/$(1)/scan_shift_tb.sv
	VERILATE='$$(SCAN_SHIFT_VERILATE)' CELL_MODELS='$$(CELL_MODELS)' THREADS=$(NUM_CORES) \
		$(ROOT)/flow/common/scan_shift.sh $(BUILD)/$(1)/final.v $(ROOT)/flow/$(1)/scan_shift_tb.sv \
		$(PLATFORM_DIR) $(BUILD)/$(1)/scan_shift $$($(1)_BLOCK_NETLISTS) > $$@.new 2>&1 \
		|| { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-scan
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/$$($(1)_TOP).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$$($(1)_TOP)_$(corner).lib)
$(1)-scan: $(BUILD)/$(1)/scan_shift.log
endef

$(eval $(call level_rules,slice))
$(eval $(call layout_rules,slice))

-include $(ROOT)/flow/engine/engine.mk

# continuous integration
# The flow runs through global placement of the slice, and the checks
# then read its database and logs.
ci-place: $(BUILD)/slice/floorplan.odb
	$(slice_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DATABASE=$(slice_RESULTS)/3_3_place_gp.odb SDC=$(slice_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	LOG_DIR=$(slice_WORK)/logs/asap7/slice/base \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/check_place.tcl; placed=$$?; \
	DATABASE=$(BUILD)/slice/floorplan.odb PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_SCRIPT) $(ROOT)/flow/common/check_grid.tcl > $(slice_WORK)/check_grid.log 2>&1; grid=$$?; \
	tail -3 $(slice_WORK)/check_grid.log; \
	test $$placed = 0 -a $$grid = 0

# unit benches of the top's blocks
.PHONY: top-benches
top-benches:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top BUILD=$(BUILD)/top_tests

# pictures of the placed and routed slice
doc/images/slice_placed.png: $(BUILD)/slice/place.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit $(ROOT)/flow/common/picture.tcl

doc/images/slice_routed.png: $(BUILD)/slice/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit $(ROOT)/flow/common/picture.tcl

clean:
	rm -rf $(BUILD)/platform $(BUILD)/slice $(BUILD)/keys
	rm -rf $(addprefix $(BUILD)/flow_slice/,results logs reports objects)

FORCE:

include $(ROOT)/flow/ci.mk
include $(ROOT)/flow/figures.mk
include $(ROOT)/flow/signoff.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/lp.mk
include $(ROOT)/tools/power_test.mk
include $(ROOT)/flow/lp_bench.mk
include $(ROOT)/flow/lp_arrival.mk
include $(ROOT)/flow/lp_figures.mk
include $(ROOT)/flow/lp_release.mk
include $(ROOT)/flow/hs.mk
include $(ROOT)/flow/hs_release.mk
include $(ROOT)/flow/sp.mk
include $(ROOT)/flow/sp_engine.mk
include $(ROOT)/flow/sp_bench.mk
include $(ROOT)/flow/sp_release.mk
include $(ROOT)/flow/sp_pictures.mk
include $(ROOT)/flow/st.mk
include $(ROOT)/flow/st_release.mk
include $(ROOT)/flow/st_bench.mk
include $(ROOT)/flow/hst.mk
include $(ROOT)/flow/hst_release.mk
