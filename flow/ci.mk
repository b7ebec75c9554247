# continuous integration
# make ci runs every step, the independent ones side by side, and fails at
# the end if any step failed. Each step leaves its log and its verdict
# with the time taken under build/ci. The run-time platform is made first,
# alone, since several steps need it and must not make it side by side.
include $(ROOT)/tools/equivalence.mk

CI_DIR := $(BUILD)/ci
CI_SIGNOFF := $(CI_DIR)/signoff
CI_JOBS ?= 9
CI_SIGNOFF_CORES ?= 2
CI_MUTANT_CORES ?= 4
SIGNOFF ?= signoff

# longest first
CI_STEPS := engine-mutants eco-mutants lp-mutants hs-mutants sp-mutants st-mutants hst-mutants slice-mutants \
	slice-flow engine-bench slice-bench eco-bench lp-bench hs-bench sp-bench st-bench hst-bench hs-flow sp-flow \
	slice-equivalence slice-early engine-early sp-early sp-engine-early st-engine-early hst-engine-early sp-benches \
	st-benches sp-store slice-targets four-state eco-top-benches lp-top-benches hs-top-benches hst-top-benches \
	top-benches lp-idle-bytes hs-early hs-targets sp-targets sp-liberty-check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 $(PLATFORM_DONE) \
	&& $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)); \
	status=$$?; \
	echo; \
	for step in $(CI_STEPS); do \
		cat $(CI_DIR)/steps/$$step 2>/dev/null || printf '%-20s not run\n' $$step; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	exit $$status

# one step
# $(call ci_step,NAME,COMMAND) runs COMMAND with its output in
# build/ci/NAME.log and writes the verdict and the time taken.
define ci_step
	@mkdir -p $(CI_DIR)/steps
	@echo "start $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(CI_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-20s %-5s %5d s\n' $(1) $$verdict $$seconds > $(CI_DIR)/steps/$(1); \
	cat $(CI_DIR)/steps/$(1); \
	if [ $$status != 0 ]; then tail -25 $(CI_DIR)/$(1).log; fi; \
	exit $$status
endef

# bench, coverage and mutants on the RTL of both levels
ci-slice-bench:
	$(call ci_step,slice-bench,$(SIGNOFF) run signoff/slice.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/slice-bench)

ci-engine-bench:
	$(call ci_step,engine-bench,$(SIGNOFF) run signoff/engine.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/engine-bench)

ci-slice-mutants:
	$(call ci_step,slice-mutants,$(SIGNOFF) run signoff/slice.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/slice-mutants)

ci-engine-mutants:
	$(call ci_step,engine-mutants,$(SIGNOFF) run signoff/engine.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/engine-mutants)

# slice flow through placement
# ci-place checks the globally placed database, which is kept for the
# equivalence check before the placement stage writes over it. The flow's
# stages run with -j 1, because the stock flow is called with several
# stages in one command line, which a job server would run side by side.
ci-slice-flow:
	$(call ci_step,slice-flow,$(MAKE) --no-print-directory -j 1 ci-place \
		&& cp $(slice_RESULTS)/3_3_place_gp.odb $(CI_DIR)/slice_place_gp.odb \
		&& $(MAKE) --no-print-directory -j 1 $(BUILD)/slice/place.def)

# equivalence of the globally placed slice with its RTL
slice_CLOCKS := clk

ci-slice-equivalence: ci-slice-flow
	$(call ci_step,slice-equivalence,$(MAKE) --no-print-directory -j 1 ci-slice-equivalence-run)

.PHONY: ci-slice-equivalence-run
ci-slice-equivalence-run:
	$(call equivalence_check,slice,$(CI_DIR)/slice_place_gp.odb,$(CI_DIR)/equivalence_slice)

# early sign-off of the constraints
# The slice is judged on its placed DEF. The engine has no placed DEF here,
# because its flow needs the slice's routed abstract, so its synthesized
# netlist is judged. Its synthesis reads a timing view of the placed slice
# in place of the routed one.
ci-slice-early: ci-slice-flow
	$(call ci_step,slice-early,$(SIGNOFF) run signoff/slice.toml --early $(BUILD)/slice/place.def \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/slice-early)

CI_SLICE_VIEW := $(CI_DIR)/lgu_slice_placed_slow.lib

ci-engine-early: ci-slice-flow
	$(call ci_step,engine-early,DATABASE=$(BUILD)/slice/place.odb SDC=$(slice_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		LIBERTY=$(CI_SLICE_VIEW) $(LAYOUT_SCRIPT) $(ROOT)/scripts/placed_view.tcl \
		&& $(MAKE) --no-print-directory -j 1 $(BUILD)/engine/synth.v \
		SLICE_LIB_SLOW=$(firstword $(wildcard $(BUILD)/slice/lgu_slice_slow.lib) $(CI_SLICE_VIEW)) \
		&& $(SIGNOFF) run signoff/engine.toml --early $(BUILD)/engine/synth.v \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/engine-early)

# floorplan and scan targets of the placed slice
# The chains are stitched after global placement, so an unstitched chain fails.
ci-slice-targets: ci-slice-flow
	$(call ci_step,slice-targets,CHECK_LEVEL=slice CHECK_DEF=$(BUILD)/slice/place.def CHECK_STITCHED=1 \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl)

ci_comma := ,

# four-state simulation of the RTL from an all-unknown start
ci-four-state:
	$(call ci_step,four-state,$(MAKE) --no-print-directory -j 1 four-state-rtl)

# unit benches of the top's blocks
ci-top-benches:
	$(call ci_step,top-benches,$(MAKE) --no-print-directory -j 1 top-benches)

# release 1.1: bench, coverage and mutants on the patched RTL, and the
# changed register block's unit benches
# Each step reads the patched copy of the sources, which is made once
# ahead of them.
ci-eco-bench: eco-source
	$(call ci_step,eco-bench,$(SIGNOFF) run signoff/engine_eco.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/eco-bench)

ci-eco-mutants: eco-source
	$(call ci_step,eco-mutants,$(SIGNOFF) run signoff/engine_eco.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/eco-mutants)

ci-eco-top-benches: eco-source
	$(call ci_step,eco-top-benches,$(MAKE) --no-print-directory -j 1 eco-top-benches)

# release 1.2: bench, coverage and mutants on its copy of the sources, its
# unit benches, and its new bench cases on release 1.1's RTL
ci-lp-bench: lp-source
	$(call ci_step,lp-bench,$(SIGNOFF) run signoff/engine_lp.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/lp-bench)

ci-lp-mutants: lp-source
	$(call ci_step,lp-mutants,$(SIGNOFF) run signoff/engine_lp.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/lp-mutants)

ci-lp-top-benches: lp-source
	$(call ci_step,lp-top-benches,$(MAKE) --no-print-directory -j 1 lp-top-benches)

ci-lp-idle-bytes: eco-source
	$(call ci_step,lp-idle-bytes,$(MAKE) --no-print-directory -j 1 lp-idle-bytes-1.1)

# release 1.3: bench at 0.833 ns, coverage and mutants on its copy of the
# sources, its unit benches, and its slice through global placement with
# the early sign-off and the floorplan and scan targets of its placed DEF
ci-hs-bench: hs-source
	$(call ci_step,hs-bench,$(SIGNOFF) run signoff/engine_hs.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/hs-bench)

ci-hs-mutants: hs-source
	$(call ci_step,hs-mutants,$(SIGNOFF) run signoff/engine_hs.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/hs-mutants)

ci-hs-top-benches: hs-source
	$(call ci_step,hs-top-benches,$(MAKE) --no-print-directory -j 1 hs-top-benches)

ci-hs-flow: hs-source power-test
	$(call ci_step,hs-flow,$(MAKE) --no-print-directory -j 1 hs-ci-place \
		&& $(MAKE) --no-print-directory -j 1 $(BUILD)/slice_hs/place.def)

ci-hs-early: ci-hs-flow
	$(call ci_step,hs-early,$(SIGNOFF) run signoff/slice_hs.toml --early $(BUILD)/slice_hs/place.def \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/hs-early)

ci-hs-targets: ci-hs-flow
	$(call ci_step,hs-targets,CHECK_LEVEL=slice CHECK_DEF=$(BUILD)/slice_hs/place.def CHECK_STITCHED=1 \
		CHECK_CONFIG="$(ROOT)/flow/slice/config.mk $(ROOT)/flow/slice_hs/config.mk $(ROOT)/flow/slice/route.mk" \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/check_targets.tcl)

# release 1.4: bench, coverage and mutants on its copy of the sources, the
# store's unit bench and mutants, its other benches, the Liberty check and
# its cases, its slice through global placement with the early sign-off and
# the floorplan and scan targets of its placed DEF, and the early sign-off
# of its engine's netlist
# The source copy and the macro's Liberty copy are made ahead of the steps,
# since several of them read each and must not make it side by side.
ci-sp-bench: sp-source
	$(call ci_step,sp-bench,$(SIGNOFF) run signoff/engine_sp.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/sp-bench)

ci-sp-mutants: sp-source
	$(call ci_step,sp-mutants,$(SIGNOFF) run signoff/engine_sp.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/sp-mutants)

ci-sp-store: sp-source
	$(call ci_step,sp-store,$(MAKE) --no-print-directory -j 1 sp-store-bench sp-store-bench-verilator sp-store-mutants \
		sp-liberty-check-cases)

ci-sp-benches: sp-source
	$(call ci_step,sp-benches,$(MAKE) --no-print-directory -j 1 sp-slice-bench sp-engine-bench sp-top-benches)

ci-sp-flow: sp-source sp-liberty power-test
	$(call ci_step,sp-flow,$(MAKE) --no-print-directory -j 1 sp-ci-place \
		&& $(MAKE) --no-print-directory -j 1 $(BUILD)/slice_sp/place.def)

ci-sp-early: ci-sp-flow
	$(call ci_step,sp-early,$(SIGNOFF) run signoff/slice_sp.toml --early $(BUILD)/slice_sp/place.def \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/sp-early)

# The targets are the derivative's own: two banks at the north edge facing
# each other across the channel, and chains of the flow's fixed length.
ci-sp-targets: ci-sp-flow
	$(call ci_step,sp-targets,$(call sp_targets,$(BUILD)/slice_sp/place.def,$(SP_TARGETS_CONFIG)) \
		&& $(MAKE) --no-print-directory -j 1 sp-targets-cases)

# As for release 1.0, the engine's synthesis reads a view of the placed
# slice where the routed view is not built. The view is named on the
# command line and kept under build/ci, so the routed view's rule is never
# run here and a later build synthesizes again from the routed view.
CI_SP_SLICE_VIEW := $(CI_DIR)/lgu_slice_sp_placed_slow.lib

ci-sp-engine-early: ci-sp-flow
	$(call ci_step,sp-engine-early,DATABASE=$(BUILD)/slice_sp/place.odb SDC=$(slice_sp_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		BLOCK_LIBERTY=$(SP_MACRO_LIBERTY) LIBERTY=$(CI_SP_SLICE_VIEW) $(LAYOUT_SCRIPT) $(ROOT)/scripts/placed_view.tcl \
		&& $(MAKE) --no-print-directory -j 1 -o $(SP_ENGINE_SLICE_LIB_SLOW) $(BUILD)/engine_sp/synth.v \
		SP_ENGINE_SLICE_LIB_SLOW=$(firstword $(wildcard $(SP_ENGINE_SLICE_LIB_SLOW)) $(CI_SP_SLICE_VIEW)) \
		&& $(SIGNOFF) run signoff/engine_sp.toml --early $(BUILD)/engine_sp/synth.v \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/sp-engine-early)

ci-sp-liberty-check: sp-liberty
	$(call ci_step,sp-liberty-check,$(MAKE) --no-print-directory -j 1 sp-liberty-check)

# release 1.5: bench, coverage and mutants on its copy of the sources, the
# status benches with the cases that release 1.4 fails, and the early
# sign-off of its engine's netlist on the placed slice's view
ci-st-bench: st-source
	$(call ci_step,st-bench,$(SIGNOFF) run signoff/engine_st.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/st-bench)

ci-st-mutants: st-source
	$(call ci_step,st-mutants,$(SIGNOFF) run signoff/engine_st.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/st-mutants)

ci-st-benches: st-source sp-source
	$(call ci_step,st-benches,$(MAKE) --no-print-directory -j 1 st-status-bench st-engine-bench st-status-cases)

ci-st-engine-early: ci-sp-engine-early
	$(call ci_step,st-engine-early,$(MAKE) --no-print-directory -j 1 -o $(SP_ENGINE_SLICE_LIB_SLOW) \
		$(BUILD)/engine_st/synth.v SP_ENGINE_SLICE_LIB_SLOW=$(firstword $(wildcard $(SP_ENGINE_SLICE_LIB_SLOW)) $(CI_SP_SLICE_VIEW)) \
		&& $(SIGNOFF) run signoff/engine_st.toml --early $(BUILD)/engine_st/synth.v \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/st-engine-early)

# release 1.6: bench, coverage and mutants on its copy of the sources, the
# unit benches, the status bench included, and the early sign-off of its
# engine's netlist on a view of release 1.3's placed slice
ci-hst-bench: hst-source
	$(call ci_step,hst-bench,$(SIGNOFF) run signoff/engine_hst.toml --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/hst-bench)

ci-hst-mutants: hst-source
	$(call ci_step,hst-mutants,$(SIGNOFF) run signoff/engine_hst.toml --only mutants \
		-j $(CI_MUTANT_CORES) --out $(CI_SIGNOFF)/hst-mutants)

ci-hst-top-benches: hst-source
	$(call ci_step,hst-top-benches,$(MAKE) --no-print-directory -j 1 hst-top-benches)

CI_HS_SLICE_VIEW := $(CI_DIR)/lgu_slice_hs_placed_slow.lib

ci-hst-engine-early: ci-hs-flow
	$(call ci_step,hst-engine-early,DATABASE=$(BUILD)/slice_hs/place.odb SDC=$(slice_hs_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		LIBERTY=$(CI_HS_SLICE_VIEW) $(LAYOUT_SCRIPT) $(ROOT)/scripts/placed_view.tcl \
		&& $(MAKE) --no-print-directory -j 1 -o $(HS_SLICE_LIB_SLOW) $(BUILD)/engine_hst/synth.v \
		HS_SLICE_LIB_SLOW=$(firstword $(wildcard $(HS_SLICE_LIB_SLOW)) $(CI_HS_SLICE_VIEW)) \
		&& $(SIGNOFF) run signoff/engine_hst.toml --early $(BUILD)/engine_hst/synth.v \
		-j $(CI_SIGNOFF_CORES) --out $(CI_SIGNOFF)/hst-engine-early)
