# equivalence of a placed level with its RTL
# $(call equivalence_check,LEVEL,DATABASE,FOLDER) compares the netlist of
# DATABASE with LEVEL_RTL in functional mode, with scan_en held at 0 and the
# scan outputs taken off both sides. LEVEL_CLOCKS lists the clocks.
EQUIVALENCE_WALL_SECONDS ?= 900

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
define equivalence_check
	@rm -rf $(3)
	@mkdir -p $(3)/input $(3)/output
	$(SYNTHESIS_EXE) ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(3)/input/reference.findings -o $(3)/input/reference.v $($(1)_RTL) \
		> $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	DATABASE=$(2) REMOVE_PORTS='scan_out*' NETLIST=$(3)/input/netlist.v \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/equivalence_netlist.tcl > $(3)/netlist.log 2>&1 \
		|| { tail -20 $(3)/netlist.log; exit 1; }
	@grep -h 'scan inputs' $(3)/netlist.log
	@{ \
	echo "input_paths: [input/reference.v, input/netlist.v]"; \
	echo "verilog_design1_top: $($(1)_TOP)"; \
	echo "verilog_design2_top: $($(1)_TOP)"; \
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(SLOW_LIBS)))]"; \
	echo "coarse_cells: true"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "clock: [$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $($(1)_CLOCKS)))]"; \
	echo "constants: {scan_en: 0}"; \
	echo "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)"; \
	echo "threads: $(NUM_CORES)"; \
	echo "report_json: output/report.json"; \
	echo "log_file: output/check.log"; \
	} > $(3)/job.yaml
	cd "$$(readlink -f $(3))" && $(EQUIVALENCE_EXE) --config job.yaml > check.out 2>&1; \
		status=$$?; grep -h 'Verdict' $(3)/check.out; exit $$status
endef

equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
