# core clock
set clk_period 833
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
set_input_delay {*}$core -max $tester_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $tester_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set fabric_tester_budget [expr {0.5 * $hclk_period}]
set_input_delay {*}$fabric -max $fabric_tester_budget [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric -max $fabric_tester_budget [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# The core chains carry data only while shifting at 10 ns. In the functional mode scan_en keeps
# every scan input unselected and no one reads scan_out, so their paths get the shift period
# (12 core cycles) in place of one core cycle, with the hold check left at the launch edge.
# The equivalence checks, run with scan_en held at 0, prove that no register or functional
# output depends on scan_in in this mode, so no functional path is relaxed.
set shift_cycles 12
set_multicycle_path -setup $shift_cycles -from $core_scan_in
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $core_scan_in
set_multicycle_path -setup $shift_cycles -to $core_scan_out
set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $core_scan_out

# test_mode is held by case analysis in both modes and changes only between them. A delay
# of 0 against clk makes the flow build its tree within one core period and keeps hclk's own
# delay off it, which the crossing bound below would time against one core period.
set_input_delay {*}$core -max 0 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# scan_en is held at 0 in the functional mode and changes in shift, where the tester launches
# it on either clock with half the 10 ns shift period, so its tree is timed against that
# budget as in the shift mode and not within one core period. The bound replaces the
# crossing bound below on its paths. The hold check stays at the launch edge.
set shift_period 10000
set_input_delay {*}$core -max [expr {0.5 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max [expr {0.5 * $shift_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
if {![info exists scan_en_held]} {
    # Sign-off's functional mode holds scan_en at 0 (scan_en_held), where
    # this bound would match no path, so only the flow sets it.
    set_max_delay $shift_period -from [get_ports scan_en]
}

# Every crossing goes through a two-flop synchronizer or is the holding register, which the
# synchronized request qualifies. Bound each wire to one core period and drop the hold check,
# which has no meaning between asynchronous clocks. The bound is shorter than an hclk period,
# so two status bits that change at one clk edge are taken at most one hclk edge apart. The
# register block finds toggle changes one register later, so it sees the reset flag first.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The core reset is asynchronous and reaches only the reset synchronizer and its test-mode
# bypass. Bound its wire to one core period instead of timing it to a clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
