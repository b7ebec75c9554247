# routed netlists of a hardened level
read_db $::env(DATABASE)

# every cell with its supply pins, for LVS
write_verilog -include_pwr_gnd $::env(NETLIST_SUPPLY)

# without cells that have no signal pin (taps, fillers and decaps), for
# simulation and timing; tie cells stay
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical [$master getName] 1
    }
}
puts "left out of $::env(NETLIST): [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
