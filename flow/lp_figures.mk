# power, cells and the router's cure by class
# LEVEL is a built level (slice, engine, slice_lp, engine_lp), read from
# build/LEVEL and its flow. Power comes from the sign-off folder
# POWER_SIGNOFF_LEVEL, by default build/signoff/LEVEL.
POWER_SIGNOFF_slice ?= $(BUILD)/signoff/slice
POWER_SIGNOFF_engine ?= $(BUILD)/signoff/engine
power_signoff = $(or $(POWER_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))

.PHONY: power-classes cure-classes lp-figures-cases

power-classes: power-classes-slice power-classes-engine

power-classes-%:
	@mkdir -p $(FIGURES_DIR)
	@INSTANCE_CLASSES=$(FIGURES_DIR)/instance_classes_$*.tsv \
	CLASSES_DATABASE=$(BUILD)/$*/final.odb CLASSES_NETLIST=$(BUILD)/$*/synth.v \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/instance_classes.tcl > $(FIGURES_DIR)/instance_classes_$*.log 2>&1 \
		|| { grep '^FAIL' $(FIGURES_DIR)/instance_classes_$*.log || tail -5 $(FIGURES_DIR)/instance_classes_$*.log; exit 1; }
	@$(PYTHON_EXE) $(ROOT)/scripts/power_classes.py --level $* \
		--instances $(call power_signoff,$*)/power/instances.tsv --report $(call power_signoff,$*)/report.json \
		--classes $(FIGURES_DIR)/instance_classes_$*.tsv > $(FIGURES_DIR)/power_classes_$*.log; \
	status=$$?; cat $(FIGURES_DIR)/power_classes_$*.log; exit $$status

# The cure is counted by replaying the design repair of the global-route
# step, command for command from its log, on the database that the step
# read. It runs in the flow's environment, because the step's hooks read
# the flow's variables.
route_log = $(BUILD)/flow_$(1)/logs/asap7/$(1)/base/5_1_grt.log

# $(call cure_run,LEVEL,LOG,OUTPUT) replays the step of LOG on LEVEL's databases
define cure_run
	CURE_LOG=$(2) CURE_BEFORE=$(BUILD)/$(1)/cts.odb CURE_AFTER=$(BUILD)/$(1)/route.odb \
	CURE_NETS=$(if $(filter $(2),$(call route_log,$(1))),$(FIGURES_DIR)/cure_nets_$(1).tsv) \
		$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/tools/cure_classes.tcl RUN_LOG_NAME_STEM=cure_classes \
		> $(3) 2>&1
endef

cure-classes: cure-classes-engine

cure-classes-%:
	@mkdir -p $(FIGURES_DIR)
	@$(call cure_run,$*,$(call route_log,$*),$(FIGURES_DIR)/cure_classes_$*.log) \
		&& grep -q '^PASS cure_classes' $(FIGURES_DIR)/cure_classes_$*.log \
		|| { grep '^FAIL' $(FIGURES_DIR)/cure_classes_$*.log || tail -5 $(FIGURES_DIR)/cure_classes_$*.log; exit 1; }
	@sed -n '/^nets at blocks/,/^PASS/p' $(FIGURES_DIR)/cure_classes_$*.log

# bad inputs, each of which its script must refuse
lp-figures-cases:
	@mkdir -p $(FIGURES_DIR)/cases
	! $(PYTHON_EXE) $(ROOT)/scripts/power_classes.py --level slice \
		--instances $(ROOT)/tests/cases/power_classes_cut.tsv --report $(ROOT)/tests/cases/power_classes_report.json \
		--classes $(ROOT)/tests/cases/power_classes_classes.tsv > $(FIGURES_DIR)/cases/power_classes.log 2>&1
	grep -q "^FAIL power_classes: 2 instances have no power row" $(FIGURES_DIR)/cases/power_classes.log
	! $(PYTHON_EXE) $(ROOT)/scripts/power_classes.py --level slice \
		--instances $(ROOT)/tests/cases/power_classes_negative.tsv --report $(ROOT)/tests/cases/power_classes_report.json \
		--classes $(ROOT)/tests/cases/power_classes_classes.tsv > $(FIGURES_DIR)/cases/power_classes_negative.log 2>&1
	grep -q "^FAIL power_classes: .*hold12 has -2.0e-09" $(FIGURES_DIR)/cases/power_classes_negative.log
	! INSTANCE_CLASSES=$(FIGURES_DIR)/cases/instance_classes.tsv \
	CLASSES_DATABASE=$(BUILD)/engine/final.odb CLASSES_NETLIST=$(BUILD)/slice/synth.v \
		$(LAYOUT_SCRIPT) $(ROOT)/scripts/instance_classes.tcl > $(FIGURES_DIR)/cases/instance_classes.log 2>&1
	grep -q "^FAIL cell_classes: database holds lgu_engine, the netlist lgu_slice" $(FIGURES_DIR)/cases/instance_classes.log
	! $(call cure_run,engine,$(ROOT)/tests/cases/cure_classes_cut.log,$(FIGURES_DIR)/cases/cure_classes.log)
	grep -q "^FAIL cure_classes: no repair_design in" $(FIGURES_DIR)/cases/cure_classes.log
	! $(call cure_run,engine,$(call route_log,slice),$(FIGURES_DIR)/cases/cure_classes_level.log)
	grep -q "^FAIL cure_classes: .* instances, the step read" $(FIGURES_DIR)/cases/cure_classes_level.log
	sed 's/RSZ-9972\] Found 9926 /RSZ-9972] Found 9925 /' $(call route_log,engine) > $(FIGURES_DIR)/cases/cure_classes_flagged.log
	! $(call cure_run,engine,$(FIGURES_DIR)/cases/cure_classes_flagged.log,$(FIGURES_DIR)/cases/cure_classes_flagged_run.log)
	grep -q "^FAIL cure_classes: the replay found 9926 nets to cure, the step 9925" $(FIGURES_DIR)/cases/cure_classes_flagged_run.log
	@echo "every bad input was refused"
