# core clock
set clk_period 909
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spine registers of the top
set spine_budget 250
set spine_inputs [get_ports {rst_n bc_* wt_* ro_ready}]
set_input_delay {*}$core -max $spine_budget $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set spine_outputs [get_ports {ro_valid ro_data* rk_data*}]
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan, left free here so that shift paths get hold repair
set tester_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$core -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# scan_en changes only between modes. It is held at 0 in the functional
# mode and changes in shift, where the tester gives it half the 10 ns shift
# period, so its tree is timed against that budget as in the shift mode and
# not within one core period. The hold check stays at the launch edge.
set shift_period 10000
set_input_delay {*}$core -max [expr {0.5 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {![info exists scan_en_held]} {
    # Sign-off's functional mode holds scan_en at 0 (scan_en_held), where
    # this bound would match no path, so only the flow sets it.
    set_max_delay $shift_period -from [get_ports scan_en]
}
set_output_delay {*}$core -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
