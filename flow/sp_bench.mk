# release 1.4: benches on the derivative's copy of the sources
# The store's unit bench, its mutants and the released slice bench run in
# the copy's root, with paths relative to it. The engine bench runs every
# case of releases 1.0 to 1.2. A second build of it binds the store checker
# into every slice and counts the collisions that the real controller makes.
include $(ROOT)/tools/sp_bench.mk

SP_BENCH_DIR ?= $(abspath $(SP_SOURCE)/..)/bench
VERILATOR ?= verilator

SP_STORE_SEEDS := 1 2 3 4 5 6 7 8
SP_SLICE_SEEDS := 1 2 3 4
SP_MUTANT_JOBS := 3
SP_STORE_FILES := rtl/lib/lgu_clock_gate.sv rtl/lib/lgu_sram_64x256.sv rtl/slice/lgu_psum_store.sv \
	rtl/slice/lgu_slice_ctrl.sv macros/fakeram7_64x256.sv tb/kit/ICGx1_ASAP7_75t_R.sv
SP_STORE_BENCH := $(addprefix $(ROOT)/tests/store_sp/,lgu_store_checker.sv lgu_psum_store_tb.sv)
SP_STORE_BIND := $(addprefix $(ROOT)/tests/store_sp/,lgu_store_checker.sv lgu_store_bind.sv)
SP_SLICE_LIST := $(ROOT)/tests/slice_sp/lgu_slice.f
SP_SLICE_BENCH := $(ROOT)/tests/slice/lgu_slice_tb.sv

.PHONY: sp-benches sp-store-bench sp-store-bench-verilator sp-store-mutants sp-slice-bench sp-engine-bench \
	sp-engine-collisions sp-top-benches

sp-benches: sp-store-bench sp-store-bench-verilator sp-store-mutants sp-slice-bench sp-engine-bench \
	sp-engine-collisions sp-top-benches

# unit bench of the store, with its counts of collisions and two-write cycles
sp-store-bench: $(SP_SOURCE)/.done
	@mkdir -p $(SP_BENCH_DIR)/store
	@failed=0; \
	for seed in $(SP_STORE_SEEDS); do \
		log=$(SP_BENCH_DIR)/store/seed_$$seed.log; \
		if (cd $(SP_SOURCE) && $(call STORE_BENCH_SIMULATE,$$seed,$(SP_STORE_FILES) $(SP_STORE_BENCH))) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log; then \
			echo "PASS seed $$seed: $$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -)"; \
		else \
			grep -E '^ERROR|^BENCH FAIL' $$log | head -5; \
			echo "FAIL seed $$seed, log in $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed = 0

# the same bench built by Verilator, as the sign-off command builds benches
SP_STORE_VERILATOR := $(SP_BENCH_DIR)/store_verilator

$(SP_STORE_VERILATOR)/obj/bench: $(SP_SOURCE)/.done $(SP_STORE_BENCH)
	rm -rf $(SP_STORE_VERILATOR)
	mkdir -p $(SP_STORE_VERILATOR)
	cd $(SP_SOURCE) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module lgu_psum_store_tb -o bench -j $(NUM_CORES) \
		--Mdir $(SP_STORE_VERILATOR)/obj $(SP_STORE_FILES) $(SP_STORE_BENCH) > $(SP_STORE_VERILATOR)/build.log 2>&1 \
		|| { tail -20 $(SP_STORE_VERILATOR)/build.log; exit 1; }
	test -x $@

sp-store-bench-verilator: $(SP_STORE_VERILATOR)/obj/bench
	@failed=0; \
	for seed in $(SP_STORE_SEEDS); do \
		log=$(SP_STORE_VERILATOR)/seed_$$seed.log; \
		if $< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log; then \
			echo "PASS seed $$seed: $$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd, -)"; \
		else \
			grep -E '%Error|^BENCH FAIL' $$log | head -5; \
			echo "FAIL seed $$seed, log in $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed = 0

# mutants of the store and of the controller's bank mapping, each on a copy;
# MUTANTS=NAME... runs some of them
sp-store-mutants: $(SP_SOURCE)/.done
	$(PYTHON_EXE) $(ROOT)/scripts/store_mutants.py --source $(SP_SOURCE) --work $(SP_BENCH_DIR)/mutants \
		--command '$(STORE_MUTANT_SIMULATE)' --files '$(SP_STORE_FILES)' --bench '$(SP_STORE_BENCH)' \
		--seeds $(SP_STORE_SEEDS) --jobs $(SP_MUTANT_JOBS) $(if $(MUTANTS),--only $(MUTANTS))

# released slice bench, then again with the store checker bound into the slice
sp-slice-bench: $(SP_SOURCE)/.done
	@mkdir -p $(SP_BENCH_DIR)/slice
	@failed=0; \
	for seed in $(SP_SLICE_SEEDS); do \
		for checked in no yes; do \
			log=$(SP_BENCH_DIR)/slice/seed_$$seed-$$checked.log; \
			files="$(SP_SLICE_BENCH)"; \
			if [ $$checked = yes ]; then files="$(SP_STORE_BIND) $(SP_SLICE_BENCH)"; fi; \
			if (cd $(SP_SOURCE) && $(call SLICE_BENCH_SIMULATE,$$seed,$(SP_SLICE_LIST),$$files)) > $$log 2>&1 \
				&& grep -q '^PASS' $$log; then \
				echo "PASS seed $$seed$$( [ $$checked = yes ] && grep -h '^store ' $$log | sed 's/^store [^ ]*:/, checked:/')"; \
			else \
				grep -E '^ERROR|^FAIL' $$log | head -5; \
				echo "FAIL seed $$seed, log in $$log"; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	test $$failed = 0

# engine bench
sp_engine_files = $(sort $(wildcard $(1)/rtl/lib/*.sv) $(wildcard $(1)/rtl/slice/*.sv) $(wildcard $(1)/rtl/top/*.sv)) \
	$(1)/macros/fakeram7_64x256.sv $(1)/tb/kit/ICGx1_ASAP7_75t_R.sv $(1)/tb/kit/AO22x1_ASAP7_75t_R.sv \
	$(1)/model/lgu_model.sv
SP_ENGINE_DESIGNS := $(addprefix $(ROOT)/designs/,engine.json engine_eco.json engine_lp.json)

$(SP_BENCH_DIR)/engine/obj/bench: $(SP_SOURCE)/.done
	rm -rf $(SP_BENCH_DIR)/engine
	mkdir -p $(SP_BENCH_DIR)/engine
	$(ENGINE_BENCH_VERILATE) $(SP_BENCH_DIR)/engine/obj $(call sp_engine_files,$(SP_SOURCE)) $(SP_SOURCE)/tb/lgu_tb.sv \
		> $(SP_BENCH_DIR)/engine/build.log 2>&1 || { tail -20 $(SP_BENCH_DIR)/engine/build.log; exit 1; }
	test -x $@

# every run that releases 1.0, 1.1 and 1.2 list for their engine bench, once each
sp-engine-bench: $(SP_BENCH_DIR)/engine/obj/bench
	@mkdir -p $(SP_BENCH_DIR)/engine/runs
	@$(PYTHON_EXE) -c 'import json, sys; runs = [run for name in sys.argv[1:] for run in json.load(open(name))["bench"]["plusargs"]]; print("\n".join(dict.fromkeys(runs)))' \
		$(SP_ENGINE_DESIGNS) > $(SP_BENCH_DIR)/engine/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		( $(call bench_run,$<,$$plusargs,$(SP_BENCH_DIR)/engine/runs/$$name.log) ) || failed=$$((failed + 1)); \
	done < $(SP_BENCH_DIR)/engine/runs.txt; \
	echo "$$(wc -l < $(SP_BENCH_DIR)/engine/runs.txt) runs, $$failed failed"; \
	test $$failed = 0

# collisions and two-write cycles of the real controller, summed over the slices
$(SP_BENCH_DIR)/engine_checked/obj/bench: $(SP_SOURCE)/.done $(SP_STORE_BIND)
	rm -rf $(SP_BENCH_DIR)/engine_checked
	mkdir -p $(SP_BENCH_DIR)/engine_checked
	$(ENGINE_BENCH_VERILATE) $(SP_BENCH_DIR)/engine_checked/obj $(call sp_engine_files,$(SP_SOURCE)) $(SP_STORE_BIND) \
		$(SP_SOURCE)/tb/lgu_tb.sv > $(SP_BENCH_DIR)/engine_checked/build.log 2>&1 \
		|| { tail -20 $(SP_BENCH_DIR)/engine_checked/build.log; exit 1; }
	test -x $@

sp-engine-collisions: $(SP_BENCH_DIR)/engine_checked/obj/bench
	@for plusargs in '+test=workload' '+test=stalls +seed=2'; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		log=$(SP_BENCH_DIR)/engine_checked/$$name.log; \
		( $(call bench_run,$<,$$plusargs,$$log) ) || exit 1; \
		test $$(grep -c '^store ' $$log) = 8 || { echo "FAIL $$name: the checker did not report from eight slices"; exit 1; }; \
		grep -h '^store ' $$log | awk -v run="$$name" '{ reads += $$3; writes += $$5; collisions += $$7; \
			double += $$9; chained += $$17; errors += $$24 } END { printf "%s, 8 slices: %d reads, %d writes, " \
			"%d collisions, %d cycles with two writes, %d collisions as a held write retires, %d errors\n", \
			run, reads, writes, collisions, double, chained, errors; exit errors != 0 }' || exit 1; \
	done

# unit benches of the register block and distributor
sp-top-benches: $(SP_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(SP_SOURCE)/rtl KIT=$(SP_SOURCE)/tb/kit \
		BENCHES=$(SP_SOURCE)/tests/top BUILD=$(SP_BENCH_DIR)/top_tests
