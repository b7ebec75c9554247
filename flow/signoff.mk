# sign-off of the seven releases
# make signoff first builds the platform copy and the inputs that several
# releases read, alone, since the copy step deletes its target before it
# copies. The releases' layouts are then built side by side, two at a time,
# each at the six threads that its checksums were recorded with. Release
# 1.1 is an ECO on release 1.0's engine, so the two are built in turn. The
# sign-off runs follow one at a time, as memory requires: the slice and
# then the engine of each release, since an engine's run reads its slice's.
# Last come the project's own figures of all seven releases and the
# checksums of the recorded layouts, also after a failed sign-off run, so
# that one release's miss does not hide another's. It fails if any of them
# fails.
SIGNOFF_JOBS ?= 8
RELEASE_BUILD_JOBS ?= 2
# --record renews runs/signoff.csv from the runs
SIGNOFF_FLAGS ?=

.PHONY: signoff-inputs signoff-builds build-1.0 build-1.1 build-1.2 build-1.3 build-1.0-slice build-1.2-slice \
	build-1.3-slice

# Release 1.0's engine settings export the slice's views as found when a
# recipe starts. This recipe starts before the slice is built, so the
# makes that it calls are kept from inheriting them empty.
SIGNOFF_MAKE = env -u SLICE_LEF -u SLICE_LIB_SLOW $(MAKE) --no-print-directory

signoff:
	$(SIGNOFF_MAKE) -j 1 signoff-inputs
	$(SIGNOFF_MAKE) -j $(RELEASE_BUILD_JOBS) signoff-builds
	@status=0; \
	$(SIGNOFF_MAKE) -j 1 -k signoff-st signoff-hst || status=1; \
	$(SIGNOFF_MAKE) -k figures eco-figures eco-change-timing lp-figures hs-figures sp-figures st-figures \
		hst-figures release-checksums \
		FOUR_STATE_NETLISTS="$(BUILD)/engine/final.v $(BUILD)/slice/final.v" || status=1; \
	exit $$status

# named by their phony targets, since the files' variables are set in
# make files read after this one
signoff-inputs: $(PLATFORM_DONE) eco-source lp-source hs-source power-test

signoff-builds: build-1.0 build-1.1 build-1.2 build-1.3

# Each engine is made by a recipe of its own after its slice's, because
# the engine's settings look for the slice's views when they are read and
# a recipe exports them as they stand when it starts.
build-1.0-slice:
	$(MAKE) --no-print-directory -j 1 slice-final slice-views slice-scan

build-1.0: build-1.0-slice
	$(MAKE) --no-print-directory -j 1 engine-final engine-scan engine-bumps pin-tables

build-1.1: build-1.0
	$(MAKE) --no-print-directory -j 1 eco-source eco-synth eco-final eco-pin-tables eco-scan

build-1.2-slice:
	$(MAKE) --no-print-directory -j 1 slice_lp-final slice_lp-views slice_lp-scan

build-1.2: build-1.2-slice
	$(MAKE) --no-print-directory -j 1 engine_lp-final lp-scan lp-pin-tables

build-1.3-slice:
	$(MAKE) --no-print-directory -j 1 slice_hs-final slice_hs-views slice_hs-scan

build-1.3: build-1.3-slice
	$(MAKE) --no-print-directory -j 1 engine_hs-final hs-scan hs-pin-tables

.PHONY: signoff signoff-slice signoff-engine signoff-eco

signoff-slice:
	$(MAKE) --no-print-directory -j 1 slice-final slice-views slice-scan
	$(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine: signoff-slice
	$(MAKE) --no-print-directory -j 1 engine-final engine-scan engine-bumps pin-tables
	$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco: signoff-engine
	$(MAKE) --no-print-directory -j 1 eco-source eco-synth eco-final eco-pin-tables eco-scan
	$(SIGNOFF) run signoff/engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
