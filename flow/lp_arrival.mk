# mean clock arrival at the engine's port registers, against release 1.0's
# port-arrival-LEVEL reads build/LEVEL/final.odb, and the slice's views of
# the same release (build/slice for engine, build/slice_lp for engine_lp).
# PORT_ARRIVAL_DATABASE, _SDC, _SLICE and _SPEF take other inputs, and
# PORT_ARRIVAL_REFERENCE empty gives the figures without the check.
PORT_ARRIVAL_DIR = $(FIGURES_DIR)/port_arrival
PORT_ARRIVAL_SDC ?= $(ROOT)/constraints/engine_func.sdc
PORT_ARRIVAL_REFERENCE ?= clk SS 426 TT 318 FF 257 hclk SS 130 TT 90 FF 68
PORT_ARRIVAL_TOLERANCE ?= clk 10 hclk 25
port_arrival_slice = $(or $(PORT_ARRIVAL_SLICE),$(BUILD)/$(subst engine,slice,$(1)))

.PHONY: port-arrival-cases

# parasitics of the level, one set for every corner of the kit
# The extraction runs in OpenROAD, as sign-off's does. The layout tool's own
# extractor gives release 1.0's clock root net 15.3 fF and 354 ohm against
# 9.4 fF and 1,236 ohm, which moves the mean clk arrival over the registers
# by +15.7 ps at SS and -7.3 ps at FF.
$(PORT_ARRIVAL_DIR)/%.spef: $(BUILD)/%/final.def $(ROOT)/scripts/extract_parasitics.tcl $(PLATFORM_DONE)
	@mkdir -p $(PORT_ARRIVAL_DIR)
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@.new EXTRACT_BLOCK_LEF=$(call port_arrival_slice,$*)/lgu_slice.lef \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
		$(ROOT)/scripts/extract_parasitics.tcl > $(PORT_ARRIVAL_DIR)/$*_extract.log 2>&1 \
		|| { grep '^FAIL' $(PORT_ARRIVAL_DIR)/$*_extract.log || tail -5 $(PORT_ARRIVAL_DIR)/$*_extract.log; exit 1; }
	@mv $@.new $@

# $(call port_arrival_run,LEVEL,CORNER,SLICE_VIEW,LOG[,VARIABLES]) runs one corner's
# session, and VARIABLES override the inputs above them.
port_arrival_run = PORT_ARRIVAL_CORNER=$(2) PORT_ARRIVAL_SDC=$(PORT_ARRIVAL_SDC) \
	PORT_ARRIVAL_DATABASE=$(or $(PORT_ARRIVAL_DATABASE),$(BUILD)/$(1)/final.odb) \
	PORT_ARRIVAL_SPEF=$(or $(PORT_ARRIVAL_SPEF),$(PORT_ARRIVAL_DIR)/$(1).spef) \
	PORT_ARRIVAL_BLOCK_LIBERTY=$(call port_arrival_slice,$(1))/lgu_slice_$(3).lib \
	PORT_ARRIVAL_REFERENCE='$(PORT_ARRIVAL_REFERENCE)' PORT_ARRIVAL_TOLERANCE='$(PORT_ARRIVAL_TOLERANCE)' \
	$(5) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) $(ROOT)/scripts/port_arrival.tcl > $(4) 2>&1

port-arrival-%: $(if $(PORT_ARRIVAL_SPEF),,$(PORT_ARRIVAL_DIR)/%.spef) $(PLATFORM_DONE)
	@mkdir -p $(PORT_ARRIVAL_DIR)
	@status=0; \
	for corner in SS:slow TT:typical FF:fast; do \
		log=$(PORT_ARRIVAL_DIR)/$*_$${corner%%:*}.log; \
		$(call port_arrival_run,$*,$${corner%%:*},$${corner##*:},$$log) || status=1; \
		grep -E '^(FIGURE|within|FAIL|PASS|no port register)' $$log || tail -5 $$log; \
	done; \
	exit $$status

# bad inputs, each of which the script must refuse
port-arrival-cases: $(PORT_ARRIVAL_DIR)/engine.spef $(PLATFORM_DONE)
	@mkdir -p $(PORT_ARRIVAL_DIR)/cases
	! $(call port_arrival_run,engine,SS,slow,$(PORT_ARRIVAL_DIR)/cases/reference.log,\
		PORT_ARRIVAL_REFERENCE='clk SS 446 hclk SS 130')
	grep -q "^FAIL port_arrival: clk at SS is .* from the reference 446 ps" $(PORT_ARRIVAL_DIR)/cases/reference.log
	! $(call port_arrival_run,engine,SS,slow,$(PORT_ARRIVAL_DIR)/cases/no_port_registers.log,\
		PORT_ARRIVAL_DATABASE= PORT_ARRIVAL_NETLIST=$(ROOT)/tests/cases/port_arrival_no_port_registers.v \
		PORT_ARRIVAL_SDC=$(ROOT)/tests/cases/port_arrival.sdc \
		PORT_ARRIVAL_SPEF=$(ROOT)/tests/cases/port_arrival_no_port_registers.spef)
	grep -q "^FAIL port_arrival: no port register on clk at SS" $(PORT_ARRIVAL_DIR)/cases/no_port_registers.log
	! $(call port_arrival_run,engine,SF,slow,$(PORT_ARRIVAL_DIR)/cases/corner.log)
	grep -q "^FAIL port_arrival: unknown corner SF" $(PORT_ARRIVAL_DIR)/cases/corner.log
	@echo "every bad input was refused"
