# power of a bench run of the ports, priced by the stage that sources this
# The setting ends with the session, so every stage sources the file again.
# POWER_TEST_VCD names the run's VCD and POWER_TEST_SCOPE the design's
# scope in it, such as lgu_tb/dut/u_slice0.
foreach name {POWER_TEST_VCD POWER_TEST_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power test: $name is not set"
    }
}
set power_test_vcd $::env(POWER_TEST_VCD)
set power_test_scope $::env(POWER_TEST_SCOPE)
if {![file isfile $power_test_vcd] || [file size $power_test_vcd] == 0} {
    error "power test: cannot read $power_test_vcd (POWER_TEST_VCD)"
}

# inputs of the design in the file's scope
# set_power_test only warns (STA-1466) about an input that the scope lacks
# and holds it at 0, so a file of another level would pass with most
# inputs still.
set vcd_path {}
set vcd_names [dict create]
set channel [open $power_test_vcd]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> scope_name]} {
        lappend vcd_path $scope_name
    } elseif {[regexp {^\s*\$upscope} $line]} {
        set vcd_path [lrange $vcd_path 0 end-1]
    } elseif {[regexp {^\s*\$var\s+\S+\s+\d+\s+\S+\s+([^\s\[]+)} $line -> var_name]} {
        if {[join $vcd_path /] eq $power_test_scope} {
            dict set vcd_names $var_name 1
        }
    } elseif {[regexp {^\s*\$enddefinitions} $line]} {
        break
    }
}
close $channel
set missing_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regsub {\[\d+\]$} [$bterm getName] {} port_name
    if {![dict exists $vcd_names $port_name]} {
        lappend missing_inputs [$bterm getName]
    }
}
if {[llength $missing_inputs] > 0} {
    error "power test: [llength $missing_inputs] inputs not under $power_test_scope in $power_test_vcd,\
        first [lindex $missing_inputs 0]"
}

set_power_test -input_vcd $power_test_vcd -scope $power_test_scope

# 1 % of power is worth 1 % of area, the price that set_power_test implies.
# Given at 1, it also prices clock pins by their clock and lines registers up
# on it. From 2 on it costs period unless -area_per_period is twice as high.
set_opt_config -area_per_power 1
set_signoff_parts -clock_power 1
