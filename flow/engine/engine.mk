# engine level: lgu_engine with the eight hardened slices

# The slice is a black box here. Its abstract and views come from the
# slice's own flow, or from a stand-in given on the command line.
SLICE_LEF ?= $(firstword $(wildcard $(BUILD)/slice/lgu_slice.lef) $(SLICE_STANDIN_LEF))
SLICE_LIB_SLOW ?= $(firstword $(wildcard $(BUILD)/slice/lgu_slice_slow.lib) $(SLICE_STANDIN_LIB))
export SLICE_LEF SLICE_LIB_SLOW

engine_TOP := lgu_engine
engine_RTL = $(sort $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
engine_PARAMETERS :=
engine_SDC = $(firstword $(wildcard $(ROOT)/constraints/engine_flow.sdc) $(ENGINE_STANDIN_SDC))
engine_FLOORPLAN_FILES := $(addprefix $(ROOT)/flow/engine/,config.mk geometry.tcl outline.tcl layer_rc.tcl \
	pins.tcl slices.tcl tapcell.tcl regions.tcl pdn.tcl) $(ROOT)/flow/common/scan_swap.tcl \
	$(SLICE_LEF) $(SLICE_LIB_SLOW)
engine_PLACE_FILES := $(ROOT)/flow/engine/config.mk $(ROOT)/flow/common/scan_stitch.tcl \
	$(ROOT)/flow/common/spare_cells.tcl
engine_CTS_FILES := $(addprefix $(ROOT)/flow/engine/,cts.mk clock_tree_start.tcl clock_tree_repair.tcl)
engine_ROUTE_FILES := $(addprefix $(ROOT)/flow/engine/,route.mk global_route.tcl)
engine_ECO_FILES := $(addprefix $(ROOT)/flow/engine/,config.mk cts.mk route.mk global_route.tcl)
engine_BLOCK_LIBERTY = $(SLICE_LIB_SLOW)
engine_BLOCK_NETLISTS = $(BUILD)/slice/final.v

$(eval $(call level_rules,engine))
$(eval $(call layout_rules,engine))

# each of the engine's views reads the slice's view of its own corner
ENGINE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/engine/lgu_engine_$(corner).lib)
$(ENGINE_VIEWS): $(BUILD)/engine/lgu_engine_%.lib: $(BUILD)/slice/lgu_slice_%.lib
$(ENGINE_VIEWS): private export VIEW_BLOCK_LIBERTY = $(BUILD)/slice/lgu_slice_$*.lib

# synthesis reads the slice's timing view as a library cell
$(KEYS)/engine_slice_views.key: FORCE
	@$(STAMP) $@ "" $(SLICE_LIB_SLOW)

$(BUILD)/engine/synth.v: SLOW_LIBS += $(SLICE_LIB_SLOW)
$(BUILD)/engine/synth.v: $(KEYS)/engine_slice_views.key

# picture of the placed engine
doc/images/engine_placed.png: $(BUILD)/engine/place.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

# picture of the routed engine
doc/images/engine_routed.png: $(BUILD)/engine/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

# picture of the engine's M7 to M9 grid
doc/images/engine_grid.png: $(BUILD)/engine/final.def
	DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(SLICE_LEF)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/engine/grid_picture.tcl

# feed points of the bump model, from the routed M9 straps
$(ROOT)/signoff/engine_power.toml: $(BUILD)/engine/final.def $(ROOT)/scripts/bump_sources.tcl
	BUMP_DEF=$< BUMP_OUTPUT=$@ $(LAYOUT_SCRIPT) $(ROOT)/scripts/bump_sources.tcl

.PHONY: engine-bumps
engine-bumps: $(ROOT)/signoff/engine_power.toml

# the merge takes the slice's layout
$(BUILD)/engine/final.gds: $(wildcard $(BUILD)/slice/final.gds)
