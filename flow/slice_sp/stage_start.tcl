# power of the test run, priced by this stage
source $::env(PROJECT_ROOT)/tools/power_test.tcl
