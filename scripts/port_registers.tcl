# registers and clock gates that a valid or ready input reaches within one
# cycle, and their distance from its pin
# The distances are figures, with the cells beyond PORT_REGISTERS_REACH_UM
# listed. Only an input that cannot be read or measured fails.
foreach name {PORT_REGISTERS_DATABASE PORT_REGISTERS_PORTS PORT_REGISTERS_REACH_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL port_registers: $name is not set"
        exit 1
    }
}
if {[catch {read_db $::env(PORT_REGISTERS_DATABASE)} message]} {
    puts "FAIL port_registers: cannot read $::env(PORT_REGISTERS_DATABASE): $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(PORT_REGISTERS_REACH_UM)

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# a register has a clock pin, a clock gate a gated clock output
proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]}]
}

set measured 0
foreach port $::env(PORT_REGISTERS_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL port_registers: no port $port"
        exit 1
    }
    lassign [center [$bterm getBBox]] pin_x pin_y

    set seen [dict create]
    set ends [dict create]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[is_register [$inst getMaster]]} {
                    dict set ends [$inst getName] $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[dict size $ends] == 0} {
        puts "FAIL port_registers: $port reaches no register"
        exit 1
    }

    set farthest 0.0
    set beyond {}
    dict for {name inst} $ends {
        lassign [center [$inst getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $farthest} {
            set farthest $distance
        }
        if {$distance > $reach} {
            lappend beyond [list $name [format %.1f $distance]]
        }
    }
    puts [format "FIGURE %s: %d registers and clock gates, farthest %.1f um from the pin, %d beyond %.0f um" \
        $port [dict size $ends] $farthest [llength $beyond] $reach]
    foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
        puts "  [lindex $entry 0] [lindex $entry 1] um"
    }
    incr measured
}
puts "PASS port_registers: $measured ports measured"
