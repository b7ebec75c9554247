# scan chains by location
# The scan flops are ordered along a serpentine of horizontal stripes over
# the core and cut into SCAN_CHAINS chains of equal length, chain 0 at the
# south. SDFH has only QN, so the shifted data inverts at every stage.
# SCAN_DOMAINS, where given, holds triples of clock port, first chain and
# chain count, and each domain's flops are cut into its own chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($::env(SCAN_STRIPE_HEIGHT) * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
if {[info exists ::env(SCAN_DOMAINS)] && $::env(SCAN_DOMAINS) ne ""} {
    set domains $::env(SCAN_DOMAINS)
} else {
    set domains [list {} 0 $::env(SCAN_CHAINS)]
}

# scan enable reaches every flop and clock gate
set flops {}
set enable_nets {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    if {$net eq "NULL"} {
        utl::error FLW 951 "[$inst getName] has no scan enable"
    }
    dict set enable_nets [$net getName] 1
    if {[$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$y / $stripe}] $x]
    }
}

# clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}
# The enable may reach its pins through a tree of buffers and inverter
# pairs.
proc fed_from_port {net port} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            if {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                incr inversions [expr {$kind eq "INV"}]
            }
        }
        if {$next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}
foreach name [dict keys $enable_nets] {
    if {![fed_from_port [$block findNet $name] scan_en]} {
        utl::error FLW 952 "scan enable net $name is not fed from scan_en"
    }
}

# serpentine order
# Odd stripes run west, even stripes east.
proc serpentine {a b} {
    lassign $a - stripe_a x_a
    lassign $b - stripe_b x_b
    if {$stripe_a != $stripe_b} {
        return [expr {$stripe_a < $stripe_b ? -1 : 1}]
    }
    if {$stripe_a % 2} {
        return [expr {$x_b - $x_a}]
    }
    return [expr {$x_a - $x_b}]
}
set flops [lsort -command serpentine $flops]
set domain_flops [dict create]
foreach {port first count} $domains {
    dict set domain_flops $port {}
}
if {[dict size $domain_flops] == 1 && [lindex $domains 0] eq ""} {
    dict set domain_flops {} $flops
} else {
    foreach flop $flops {
        set port [clock_port [lindex $flop 0]]
        if {![dict exists $domain_flops $port]} {
            utl::error FLW 956 "[[lindex $flop 0] getName] is clocked from '$port', which has no scan domain"
        }
        dict lappend domain_flops $port $flop
    }
}

# scan outputs off their tie cells
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 953 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}
set tie_nets {}
set chains {}
foreach {port first count} $domains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend chains $chain
    }
}
foreach chain $chains {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        dict set tie_nets [$net getName] $net
    }
}
dict for {name net} $tie_nets {
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# a buffer at each port
proc place_buffer {block master name input output bterm} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# stitch
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {port first_chain chain_count} $domains {
    set members [dict get $domain_flops $port]
    set flop_count [llength $members]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [expr {$first_chain + $index}]
        set first [expr {$index * $flop_count / $chain_count}]
        set last [expr {($index + 1) * $flop_count / $chain_count - 1}]

        set in_port "scan_in\[$chain\]"
        set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
        place_buffer $block $buffer_master "scan_in_buffer_$chain" [port_net $block $in_port] $previous \
            [$block findBTerm $in_port]

        puts $chain_file "chain $chain [expr {$last - $first + 1}]"
        foreach flop [lrange $members $first $last] {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                utl::error FLW 954 "[$inst getName] is already stitched"
            }
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $output connect $previous
            }
            puts $chain_file "  [$inst getName]"
        }

        set out_port "scan_out\[$chain\]"
        set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$block findBTerm $out_port] connect $out_net
        place_buffer $block $buffer_master "scan_out_buffer_$chain" $previous $out_net \
            [$block findBTerm $out_port]
    }
    utl::info FLW 955 "stitched $flop_count scan flops[expr {$port eq "" ? "" : " of $port"}] into\
        $chain_count chains of [expr {$flop_count / $chain_count}] to\
        [expr {($flop_count + $chain_count - 1) / $chain_count}]"
}
close $chain_file

# the port buffers are new cells, so their supply pins need joining
global_connect
