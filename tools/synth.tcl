set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first file sets the units, so the macro views come last.
foreach liberty $::env(SYNTH_LIBS) {
    read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written
# Registers that are constant or equal from reset on would otherwise be
# joined, which the RTL check of sign-off cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# sources
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize
write_verilog -noattr $netlist

# reports
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt

# threshold voltage share of the standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0]
set channel [open $reports/cell_usage.rpt r]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} {
        continue
    }
    switch -regexp -- $cell {
        {_ASAP7_75t_SL$} { dict incr counts SLVT $count }
        {_ASAP7_75t_L$} { dict incr counts LVT $count }
        {_ASAP7_75t_R$} { dict incr counts RVT $count }
        default { dict incr counts macro $count }
    }
}
close $channel
set total 0
dict for {kind count} $counts {
    incr total $count
}
set share [open $reports/vt_share.rpt w]
dict for {kind count} $counts {
    puts $share [format "%-6s %7d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts $share [format "%-6s %7d" total $total]
close $share
