# core clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory has only a typical view, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester
# scan_en is left free like every other input, so that its tree to the scan
# flops and the clock gates' test enables is timed against the tester's budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tester_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$core -max $tester_budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $tester_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
