# release 1.2's new bench cases on release 1.1's RTL
# A copy of build/eco/source takes only the test patches of release 1.2, so
# that the cases meet the register block as release 1.1 built it. The
# targets fail when release 1.1's RTL fails a case, which then stands as a
# miss of release 1.1 that lp/rtl.patch mends in release 1.2.
include $(ROOT)/tools/lp_bench.mk

LP_IDLE_1_1 := $(BUILD)/lp/idle_1.1
LP_TEST_PATCHES := $(ROOT)/lp/tb.patch $(ROOT)/lp/unit_bench.patch
LP_IDLE_RUN := +test=byte_idle +seed=11
# the first clock's period, which the sign-off command adds to every run
LP_BENCH_PERIOD := +period_ns=0.909

.PHONY: lp-idle-bytes-1.1 lp-bench-1.1

$(LP_IDLE_1_1)/source/.done: $(ECO_SOURCE)/.done $(LP_TEST_PATCHES)
	rm -rf $(LP_IDLE_1_1)
	mkdir -p $(LP_IDLE_1_1)
	cp -r $(ECO_SOURCE) $(LP_IDLE_1_1)/source
	rm $(LP_IDLE_1_1)/source/.done
	for patch in $(LP_TEST_PATCHES); do \
		echo "applying lp/$$(basename $$patch)"; \
		patch -p1 --batch --forward -d $(LP_IDLE_1_1)/source < $$patch || exit 1; \
	done
	! find $(LP_IDLE_1_1)/source -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# engine testbench of a source folder
engine_bench_files = $(sort $(wildcard $(1)/rtl/lib/*.sv) $(wildcard $(1)/rtl/slice/*.sv) $(wildcard $(1)/rtl/top/*.sv)) \
	$(1)/macros/fakeregfile_64x64.sv $(1)/tb/kit/ICGx1_ASAP7_75t_R.sv $(1)/tb/kit/AO22x1_ASAP7_75t_R.sv \
	$(1)/model/lgu_model.sv $(1)/tb/lgu_tb.sv

$(LP_IDLE_1_1)/obj/bench: $(LP_IDLE_1_1)/source/.done
	rm -rf $(LP_IDLE_1_1)/obj
	$(ENGINE_BENCH_VERILATE) $(LP_IDLE_1_1)/obj $(call engine_bench_files,$(LP_IDLE_1_1)/source) \
		> $(LP_IDLE_1_1)/build.log 2>&1 || { tail -20 $(LP_IDLE_1_1)/build.log; exit 1; }
	test -x $@

# $(call bench_run,BENCH,PLUSARGS,LOG) runs from the project's root, as the
# sign-off command does. A run passes on a zero exit and a BENCH PASS line
# with no failure line in its log.
bench_run = cd $(ROOT) && $(1) $(2) $(LP_BENCH_PERIOD) > $(3) 2>&1; status=$$?; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(3) && ! grep -qE '^ERROR|^BENCH FAIL|%Error' $(3); then \
		echo "PASS $(2)"; \
	else \
		grep -E '^ERROR|^BENCH FAIL|%Error' $(3) | head -5; \
		echo "FAIL $(2) (exit $$status), log in $(3)"; \
		false; \
	fi

# idle and busy writes to the token table, in the engine bench and in the
# register block's unit bench
lp-idle-bytes-1.1: $(LP_IDLE_1_1)/obj/bench
	@$(call bench_run,$(LP_IDLE_1_1)/obj/bench,$(LP_IDLE_RUN),$(LP_IDLE_1_1)/byte_idle.log)
	$(MAKE) --no-print-directory -C $(ROOT)/tests/top RTL=$(LP_IDLE_1_1)/source/rtl \
		KIT=$(LP_IDLE_1_1)/source/tb/kit BENCHES=$(LP_IDLE_1_1)/source/tests/top \
		BUILD=$(LP_IDLE_1_1)/top_tests tb_ahb_regs

# every run of release 1.1's bench and the new one, on the patched testbench
lp-bench-1.1: $(LP_IDLE_1_1)/obj/bench
	@mkdir -p $(LP_IDLE_1_1)/runs
	@$(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ROOT)/designs/engine_eco.json > $(LP_IDLE_1_1)/runs.txt
	@echo '$(LP_IDLE_RUN)' >> $(LP_IDLE_1_1)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		( $(call bench_run,$(LP_IDLE_1_1)/obj/bench,$$plusargs,$(LP_IDLE_1_1)/runs/$$name.log) ) || failed=$$((failed + 1)); \
	done < $(LP_IDLE_1_1)/runs.txt; \
	echo "$$(wc -l < $(LP_IDLE_1_1)/runs.txt) runs, $$failed failed"; \
	test $$failed = 0
