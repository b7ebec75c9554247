# power of the test run, priced by this stage
source $::env(PROJECT_ROOT)/tools/power_test.tcl
# hold mended at global route only where it misses the margin
source $::env(PROJECT_ROOT)/tools/hold_missed_only.tcl
