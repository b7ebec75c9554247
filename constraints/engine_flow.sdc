# core clock
set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set hclk_period 2500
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

# weight stream
set_input_delay {*}$core -max 500 [get_ports {wgt_valid wgt_data*}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_data*}]
set_output_delay {*}$core -max 500 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# activation stream
set_input_delay {*}$core -max 450 [get_ports {act_valid act_data*}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data*}]
set_output_delay {*}$core -max 450 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# result stream
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan, left free here so that shift paths get hold repair
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set tester_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$core -max $tester_budget [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max $tester_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set fabric_tester_budget [expr {0.5 * $hclk_period}]
set_input_delay {*}$fabric -max $fabric_tester_budget -add_delay [get_ports {scan_en scan_in[39]}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en scan_in[39]}]
set_output_delay {*}$fabric -max $fabric_tester_budget [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# Every crossing goes through a two-flop synchronizer or is the holding register, which the
# synchronized request qualifies. Bound each wire to one core period and drop the hold check,
# which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The core reset is asynchronous and reaches only the reset synchronizer and its test-mode
# bypass. Bound its wire to one core period instead of timing it to a clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
