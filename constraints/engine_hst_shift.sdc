# reset synchronizer bypassed in test
set_case_analysis 1 [get_ports test_mode]

# both clocks at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set hclk_period 10000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# tester, on the core clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {wgt_valid wgt_data* act_valid act_data* res_ready}] $core_scan_in]
set core_outputs [concat [get_ports {wgt_ready act_ready res_valid res_data*}] $core_scan_out]
set tester_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# tester, on the fabric clock
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready scan_in[39]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[39]}]
set fabric_tester_budget [expr {0.5 * $hclk_period}]
set_input_delay {*}$fabric -max $fabric_tester_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_tester_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan enable from the tester
# scan_en is left free, so that its tree to every scan flop and every clock gate's test enable
# is timed. The tester launches it against either shift clock, and each register is timed
# against the launch on its own clock. Across the two asynchronous clocks the tester's half
# period and the tree must fit in one shift period, which binds ahead of the crossing bound.
set_input_delay {*}$core -max $tester_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_tester_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Every crossing goes through a two-flop synchronizer or is the holding register, which the
# synchronized request qualifies. Bound each wire to one functional core period, as in the
# functional mode, which keeps the status bits at most one hclk edge apart, and drop the
# hold check, which has no meaning between asynchronous clocks.
set crossing_bound 833
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The core reset is held high in shift, but stays asynchronous. Bound its wire as in the
# functional mode instead of timing it to a clock edge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
