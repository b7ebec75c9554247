# pictures of release 1.4's whole routed slice and engine
# Both come from the engine's picture script in its overview style, which
# highlights the blocks, pins and main clock nets over dimmed routing.
SP_PICTURE_SCRIPTS := $(addprefix $(ROOT)/flow/engine/,picture.tcl overview.tcl)
SP_PICTURE = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_STYLE=overview QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -no_splash -exit $(ROOT)/flow/engine/picture.tcl

doc/images/slice_sp.png: $(BUILD)/slice_sp/final.def $(SP_PICTURE_SCRIPTS)
	DEF=$< IMAGE=$(ROOT)/$@ EXTRA_LEFS=$(SP_MACRO_LEF) PICTURE_WIDTH=800 $(SP_PICTURE)

doc/images/engine_sp.png: $(BUILD)/engine_sp/final.def $(SP_PICTURE_SCRIPTS)
	DEF=$< IMAGE=$(ROOT)/$@ EXTRA_LEFS='$(SP_ENGINE_SLICE_LEF)' PICTURE_WIDTH=1200 $(SP_PICTURE)

.PHONY: sp-pictures
sp-pictures: doc/images/slice_sp.png doc/images/engine_sp.png
