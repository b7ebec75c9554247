# sign-off of the three releases
# make signoff builds each level of release 1.0 to GDS, runs the sign-off
# command on the slice and then on the engine, which needs the slice's
# passing run, builds release 1.1's change on the released engine and runs
# its sign-off, then lays out release 1.2's slice and engine and runs their
# sign-off, and then the project's own figures of all three releases and
# the checksums of releases 1.0 and 1.1. It fails if any of them fails.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the runs
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-engine signoff-eco

signoff: signoff-lp
	$(MAKE) --no-print-directory -k figures eco-figures eco-change-timing lp-figures release-checksums \
		FOUR_STATE_NETLISTS="$(BUILD)/engine/final.v $(BUILD)/slice/final.v"

signoff-slice:
	$(MAKE) --no-print-directory -j 1 slice-final slice-views slice-scan
	$(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-engine: signoff-slice
	$(MAKE) --no-print-directory -j 1 engine-final engine-scan engine-bumps pin-tables
	$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco: signoff-engine
	$(MAKE) --no-print-directory -j 1 eco-source eco-synth eco-final eco-pin-tables eco-scan
	$(SIGNOFF) run signoff/engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
