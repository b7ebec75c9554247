read_db $::env(DATABASE)
set block [ord::get_db_block]

# ports that the functional netlist lacks
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

# open scan inputs
# Scan inputs stay open until the chains are stitched. They are joined to
# the first scan input port so that the check sees a driven pin, which
# scan_en held at 0 leaves unseen.
set scan_port [$block findBTerm {scan_in[0]}]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_in_open]
    $scan_port connect $scan_net
}
set joined 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        $scan_input connect $scan_net
        incr joined
    }
}
puts "open scan inputs joined to scan_in\[0\]: $joined"

write_verilog $::env(NETLIST)
