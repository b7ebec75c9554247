# release 1.5: benches of the status mend
# The register block's unit bench and the engine bench run on the copy in
# build/st/source. st-status-cases runs the same unit bench and the two new
# engine cases on release 1.4's copy, with release 1.4's model, where they
# must fail, and passes only when each fails with its own message.
include $(ROOT)/tools/st_bench.mk

ST_BENCH_DIR := $(ST_DIR)/bench
ST_STATUS_DIR := $(ST_DIR)/status
ST_CASES_DIR := $(ST_DIR)/status_cases
ST_STATUS_RUNS := '+test=fabric_reset_busy +seed=13' '+test=fabric_reset_abort +seed=14'

.PHONY: st-benches st-status-bench st-engine-bench st-status-cases

st-benches: st-status-bench st-engine-bench st-status-cases

# unit bench of the register block
st-status-bench: $(ST_SOURCE)/.done
	$(MAKE) --no-print-directory -C $(ROOT)/tests/status RTL=$(ST_SOURCE)/rtl KIT=$(ST_SOURCE)/tb/kit \
		BUILD=$(ST_STATUS_DIR)/unit

# engine bench as sign-off builds it, with the group-gap checker around lgu_tb
ST_GAPS_BENCH := $(ROOT)/tests/sp_gaps/lgu_group_gaps.sv

$(ST_BENCH_DIR)/engine/obj/bench: $(ST_SOURCE)/.done $(ST_GAPS_BENCH)
	rm -rf $(ST_BENCH_DIR)/engine
	mkdir -p $(ST_BENCH_DIR)/engine
	$(ST_ENGINE_BENCH_VERILATE) $(ST_BENCH_DIR)/engine/obj $(call sp_engine_files,$(ST_SOURCE)) \
		$(ST_SOURCE)/tb/lgu_tb.sv $(ST_GAPS_BENCH) > $(ST_BENCH_DIR)/engine/build.log 2>&1 \
		|| { tail -20 $(ST_BENCH_DIR)/engine/build.log; exit 1; }
	test -x $@

# every run of the engine bench that sign-off makes, then the two status cases alone
st-engine-bench: $(ST_BENCH_DIR)/engine/obj/bench
	@mkdir -p $(ST_BENCH_DIR)/engine/runs
	@{ $(PYTHON_EXE) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ROOT)/designs/engine_st.json; printf '%s\n' $(ST_STATUS_RUNS); } | awk '!seen[$$0]++' \
		> $(ST_BENCH_DIR)/engine/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		( $(call bench_run,$<,$$plusargs,$(ST_BENCH_DIR)/engine/runs/$$name.log) ) || failed=$$((failed + 1)); \
	done < $(ST_BENCH_DIR)/engine/runs.txt; \
	echo "$$(wc -l < $(ST_BENCH_DIR)/engine/runs.txt) runs, $$failed failed"; \
	test $$failed = 0

# release 1.4's copy with the new engine cases only
$(ST_CASES_DIR)/source/.done: $(SP_SOURCE)/.done $(ROOT)/st/tb.patch
	rm -rf $(ST_CASES_DIR)/source
	mkdir -p $(ST_CASES_DIR)
	cp -r $(SP_SOURCE) $(ST_CASES_DIR)/source
	rm $(ST_CASES_DIR)/source/.done
	patch -p1 --batch --forward -d $(ST_CASES_DIR)/source < $(ROOT)/st/tb.patch
	! find $(ST_CASES_DIR)/source -name '*.rej' -o -name '*.orig' | grep .
	touch $@

$(ST_CASES_DIR)/engine/obj/bench: $(ST_CASES_DIR)/source/.done
	rm -rf $(ST_CASES_DIR)/engine
	mkdir -p $(ST_CASES_DIR)/engine
	$(ENGINE_BENCH_VERILATE) $(ST_CASES_DIR)/engine/obj $(call sp_engine_files,$(ST_CASES_DIR)/source) \
		$(ST_CASES_DIR)/source/tb/lgu_tb.sv > $(ST_CASES_DIR)/engine/build.log 2>&1 \
		|| { tail -20 $(ST_CASES_DIR)/engine/build.log; exit 1; }
	test -x $@

# Release 1.4 counts the first run's end against the START behind hresetn,
# and takes the cleared toggles before the flag of a core reset. The other
# unit cases pass there, and its model agrees with its register block, so
# only the expected checks may fail.
ST_TOGGLES_FAIL := ^FAIL toggles before the flag: read [0-9]+ of STATUS in the reset gave 00020000
ST_ACK_FAIL := ^FAIL ack before the end of the run before hresetn: read [0-9]+ of STATUS before the second run ended
ST_END_FAIL := ^FAIL end of the run before hresetn before ack: read [0-9]+ of STATUS before the second run ended
ST_BUSY_FAIL := ^ERROR .*: BUSY in read [0-9]+ after the START behind hresetn: read [0-9a-f]{7}[02468ace],
ST_ABORT_FAIL := ^ERROR .*: ABORTED after a core reset in the run behind hresetn: read 00010000, expected 00000100

st-status-cases: $(ST_CASES_DIR)/engine/obj/bench $(SP_SOURCE)/.done
	@mkdir -p $(ST_CASES_DIR)/unit
	@! $(MAKE) --no-print-directory -s -C $(ROOT)/tests/status RTL=$(SP_SOURCE)/rtl KIT=$(SP_SOURCE)/tb/kit \
		BUILD=$(ST_CASES_DIR)/unit > $(ST_CASES_DIR)/unit.log 2>&1 \
		|| { echo "FAIL tb_status_crossing passes on release 1.4"; exit 1; }
	@log=$(ST_CASES_DIR)/unit/tb_status_crossing.log; \
	for want in '$(ST_TOGGLES_FAIL)' '$(ST_ACK_FAIL)' '$(ST_END_FAIL)'; do \
		grep -Eq "$$want" $$log || { echo "FAIL no line $$want in $$log"; exit 1; }; \
	done; \
	! grep -E '^FAIL (flag|core reset|STATUS after power-up)' $$log || { echo "FAIL other cases fail in $$log"; exit 1; }; \
	echo "tb_status_crossing fails on release 1.4 as expected:"; grep -E '^FAIL' $$log
	@for run in $(ST_STATUS_RUNS); do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		log=$(ST_CASES_DIR)/engine/$$name.log; \
		case $$run in *busy*) want='$(ST_BUSY_FAIL)';; *) want='$(ST_ABORT_FAIL)';; esac; \
		! ( $(call bench_run,$<,$$run,$$log) ) > /dev/null || { echo "FAIL $$run passes on release 1.4"; exit 1; }; \
		grep -Eq "$$want" $$log || { echo "FAIL $$run: no line $$want in $$log"; exit 1; }; \
		! grep -E '^ERROR' $$log | grep -Ev "$$want" || { echo "FAIL $$run: other errors in $$log"; exit 1; }; \
		echo "$$run fails on release 1.4 as expected:"; grep -E '^ERROR' $$log; \
	done
	@echo "PASS the status cases fail on release 1.4 as expected"
