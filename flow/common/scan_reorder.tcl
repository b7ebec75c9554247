# scan chains ordered on the built tree
# A hop into a flop clocked later than its source needs hold buffers. Each
# hop stays on one clock leaf (the net at the flops' clock pins), or goes to
# a flop whose late rise arrival at the fast corner is no later than its
# source's. Both arrivals carry the same late derate, so this is the order
# of the tree's own delays. Capture late against launch early would part
# any two leaves by a tenth of the insertion delay, and no chain would fit.
set block [ord::get_db_block]
set corner fast
if {[sta::find_scene $corner] eq "NULL"} {
    utl::error FLW 914 "no corner named $corner to judge the scan hops at"
}
foreach name {SCAN_MIN_LENGTH SCAN_MAX_LENGTH RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 914 "$name is not set"
    }
}
set min_length $::env(SCAN_MIN_LENGTH)
set max_length $::env(SCAN_MAX_LENGTH)
if {[info exists ::env(SCAN_DOMAINS)] && $::env(SCAN_DOMAINS) ne ""} {
    set domains $::env(SCAN_DOMAINS)
} else {
    set domains [list {} 0 $::env(SCAN_CHAINS)]
}
set single_domain [expr {[llength $domains] == 3 && [lindex $domains 0] eq ""}]
estimate_parasitics -placement

# clock port of a flop, through buffers, inverters and clock gates
# A flop whose clock comes from no port, such as a spare on a tie cell,
# is on no chain.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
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

proc scan_late_arrival {inst corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/CLK]
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::error FLW 915 "no rising clock arrival at [$inst getName]/CLK at $corner: $text"
    }
    return $late
}

proc scan_center {inst} {
    set box [$inst getBBox]
    set ::scan_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set ::scan_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    return [expr {abs($::scan_x($a) - $::scan_x($b)) + abs($::scan_y($a) - $::scan_y($b))}]
}

# scan flops by domain
array unset ::scan_x
array unset ::scan_y
array unset ::scan_leaf
array unset ::scan_late
set domain_flops [dict create]
foreach {port first count} $domains {
    dict set domain_flops $port {}
}
set unclocked 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
        continue
    }
    set port [scan_clock_port $inst]
    if {$port eq ""} {
        incr unclocked
        continue
    }
    if {[$scan_input getNet] eq "NULL"} {
        utl::error FLW 916 "[$inst getName] has no scan input net"
    }
    if {[$inst findITerm QN] eq "NULL"} {
        utl::error FLW 916 "[$inst getName] has no QN output"
    }
    if {$single_domain} {
        set port {}
    } elseif {![dict exists $domain_flops $port]} {
        utl::error FLW 917 "[$inst getName] is clocked from '$port', which has no scan domain"
    }
    dict lappend domain_flops $port $inst
    set ::scan_leaf($inst) [[[$inst findITerm CLK] getNet] getName]
    set ::scan_late($inst) [scan_late_arrival $inst $corner]
    scan_center $inst
}

# port buffers of each chain
# The chain starts at the net that the scan_in buffer drives and ends at
# the input of the scan_out buffer.
set head_nets [dict create]
set out_buffers [dict create]
set in_buffers [dict create]
foreach {port first count} $domains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set in_buffer ""
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set loads {}
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 1 && [[lindex $loads 0] findITerm Y] ne "NULL"} {
                set in_buffer [lindex $loads 0]
            }
        }
        set out_buffer ""
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getInst] findITerm A] ne "NULL"} {
                    set out_buffer [$iterm getInst]
                }
            }
        }
        if {$in_buffer eq "" || $out_buffer eq "" || [[$in_buffer findITerm Y] getNet] eq "NULL"} {
            utl::error FLW 918 "chain $chain has no buffer at scan_in\[$chain\] or scan_out\[$chain\]"
        }
        dict set head_nets $chain [[$in_buffer findITerm Y] getNet]
        dict set in_buffers $chain $in_buffer
        dict set out_buffers $chain $out_buffer
        scan_center $in_buffer
        scan_center $out_buffer
    }
}

# source of a scan input, back through buffers
proc scan_source {net in_buffers} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[info exists ::scan_leaf($driver)] || $driver in $in_buffers} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# hop wire from each source to its scan input, and from ports
proc scan_hop_wire {flops out_buffers in_buffers} {
    set flop_wire 0
    set port_wire 0
    foreach inst $flops {
        set source [scan_source [[$inst findITerm SI] getNet] $in_buffers]
        if {$source eq ""} {
            utl::error FLW 919 "the scan input of [$inst getName] comes from no scan flop or port buffer"
        }
        if {[info exists ::scan_leaf($source)]} {
            incr flop_wire [scan_distance $source $inst]
        } else {
            incr port_wire [scan_distance $source $inst]
        }
    }
    foreach buffer $out_buffers {
        set source [scan_source [[$buffer findITerm A] getNet] $in_buffers]
        if {$source eq ""} {
            utl::error FLW 919 "[$buffer getName] is fed by no scan flop"
        }
        incr port_wire [scan_distance $source $buffer]
    }
    return [list $flop_wire $port_wire]
}
set all_flops [concat {*}[dict values $domain_flops]]
set dbu [$block getDbUnitsPerMicron]
lassign [scan_hop_wire $all_flops [dict values $out_buffers] [dict values $in_buffers]] flop_wire_before port_wire_before

# chains of each domain
# A domain's flops are cut into its chains by recursive bisection of their
# area, so that each chain keeps to one region. Leaves stay whole but at
# the cuts.
proc scan_split {flops lengths} {
    if {[llength $lengths] == 1} {
        return [list $flops]
    }
    set half [expr {[llength $lengths] / 2}]
    set first_count [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
    set xs [lmap inst $flops {set ::scan_x($inst)}]
    set ys [lmap inst $flops {set ::scan_y($inst)}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sums [dict create]
    set sizes [dict create]
    foreach inst $flops x $xs y $ys {
        dict incr sums $::scan_leaf($inst) [expr {$wide ? $x : $y}]
        dict incr sizes $::scan_leaf($inst)
    }
    set keyed [lmap inst $flops x $xs y $ys {
        set leaf $::scan_leaf($inst)
        list [expr {double([dict get $sums $leaf]) / [dict get $sizes $leaf]}] [expr {$wide ? $x : $y}] $inst
    }]
    set sorted [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    return [concat [scan_split [lrange $sorted 0 $first_count-1] [lrange $lengths 0 $half-1]] \
        [scan_split [lrange $sorted $first_count end] [lrange $lengths $half end]]]
}

# path through the flops of one leaf from its entry to its exit
# Nearest neighbours first, then reversals of sections that shorten it.
proc scan_leaf_path {members entry exit} {
    set rest {}
    foreach inst $members {
        if {$inst ne $entry && $inst ne $exit} {
            lappend rest $inst
        }
    }
    set path [list $entry]
    set here $entry
    while {[llength $rest]} {
        set best 0
        set best_distance [scan_distance $here [lindex $rest 0]]
        for {set index 1} {$index < [llength $rest]} {incr index} {
            set distance [scan_distance $here [lindex $rest $index]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set here [lindex $rest $best]
        lappend path $here
        set rest [lreplace $rest $best $best]
    }
    if {$exit ne "" && $exit ne $entry} {
        lappend path $exit
    }
    set count [llength $path]
    set last [expr {$exit eq "" || $exit eq $entry ? $count - 1 : $count - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set old [scan_distance [lindex $path $i-1] [lindex $path $i]]
                set new [scan_distance [lindex $path $i-1] [lindex $path $j]]
                if {$j + 1 < $count} {
                    incr old [scan_distance [lindex $path $j] [lindex $path $j+1]]
                    incr new [scan_distance [lindex $path $i] [lindex $path $j+1]]
                }
                if {$new < $old} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# order of one chain
# Leaves are taken in falling arrival. The next leaf is the nearest one
# that can be reached from the current leaf and leaves every other leaf
# reachable afterwards: its second latest flop must not come before the
# earliest flop of any leaf still left. The hop between two leaves joins
# the closest pair of flops that keeps the rule.
proc scan_order {flops start} {
    set parts [dict create]
    foreach inst $flops {
        dict lappend parts $::scan_leaf($inst) $inst
    }
    dict for {leaf members} $parts {
        set lates [lsort -real [lmap inst $members {set ::scan_late($inst)}]]
        set low($leaf) [lindex $lates 0]
        set bound($leaf) [lindex $lates [expr {[llength $lates] > 1 ? "end-1" : "end"}]]
        set x 0
        set y 0
        foreach inst $members {
            incr x $::scan_x($inst)
            incr y $::scan_y($inst)
        }
        set center_x($leaf) [expr {$x / [llength $members]}]
        set center_y($leaf) [expr {$y / [llength $members]}]
    }
    set here_x $::scan_x($start)
    set here_y $::scan_y($start)
    set remaining [dict keys $parts]
    set current ""
    set entries {}
    set exits {}
    set sequence {}
    while {[llength $remaining]} {
        set first_low -inf
        set second_low -inf
        set first_leaf ""
        foreach leaf $remaining {
            if {$low($leaf) > $first_low} {
                set second_low $first_low
                set first_low $low($leaf)
                set first_leaf $leaf
            } elseif {$low($leaf) > $second_low} {
                set second_low $low($leaf)
            }
        }
        set reach inf
        if {$current ne ""} {
            set members [dict get $parts $current]
            set reach -inf
            foreach inst $members {
                if {$inst ne [lindex $entries end] || [llength $members] == 1} {
                    set reach [expr {max($reach, $::scan_late($inst))}]
                }
            }
        }
        set next ""
        foreach leaf $remaining {
            set others [expr {$leaf eq $first_leaf ? $second_low : $first_low}]
            if {$low($leaf) > $reach || $bound($leaf) < $others} {
                continue
            }
            set distance [expr {abs($center_x($leaf) - $here_x) + abs($center_y($leaf) - $here_y)}]
            if {$next eq "" || $distance < $next_distance} {
                set next $leaf
                set next_distance $distance
            }
        }
        if {$next eq ""} {
            utl::error FLW 925 "no leaf can follow [expr {$current eq "" ? "the scan input" : $current}]\
                without breaking the hop rule"
        }

        if {$current eq ""} {
            set entry ""
            foreach inst [dict get $parts $next] {
                set distance [scan_distance $start $inst]
                if {$entry eq "" || $distance < $entry_distance} {
                    set entry $inst
                    set entry_distance $distance
                }
            }
        } else {
            set pair {}
            foreach from [dict get $parts $current] {
                if {$from eq [lindex $entries end] && [llength [dict get $parts $current]] > 1} {
                    continue
                }
                foreach to [dict get $parts $next] {
                    if {$::scan_late($to) > $::scan_late($from)} {
                        continue
                    }
                    set distance [scan_distance $from $to]
                    if {![llength $pair] || $distance < [lindex $pair 0]} {
                        set pair [list $distance $from $to]
                    }
                }
            }
            if {![llength $pair]} {
                utl::error FLW 925 "no hop from leaf $current to leaf $next keeps the rule"
            }
            lappend exits [lindex $pair 1]
            set entry [lindex $pair 2]
        }
        lappend entries $entry
        lappend sequence $next
        set current $next
        set here_x $center_x($next)
        set here_y $center_y($next)
        set remaining [lsearch -all -inline -not -exact $remaining $next]
    }
    lappend exits ""

    set order {}
    foreach leaf $sequence entry $entries exit $exits {
        lappend order {*}[scan_leaf_path [dict get $parts $leaf] $entry $exit]
    }
    return $order
}

set chain_orders [dict create]
foreach {port first count} $domains {
    set flops [dict get $domain_flops $port]
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {($index + 1) * [llength $flops] / $count - $index * [llength $flops] / $count}]
        if {$length < $min_length || $length > $max_length} {
            utl::error FLW 926 "[llength $flops] flops[expr {$port eq "" ? "" : " of $port"}] make chains\
                of $length, outside $min_length to $max_length"
        }
        lappend lengths $length
    }
    set chain $first
    foreach members [scan_split $flops $lengths] {
        dict set chain_orders $chain [scan_order $members [dict get $in_buffers $chain]]
        incr chain
    }
}

# stitch again
# Buffers left without load on the old hops, such as hold buffers, go.
set loose {}
foreach inst $all_flops {
    set scan_input [$inst findITerm SI]
    lappend loose [[$scan_input getNet] getName]
    $scan_input disconnect
}
dict for {chain buffer} $out_buffers {
    lappend loose [[[$buffer findITerm A] getNet] getName]
    [$buffer findITerm A] disconnect
}
dict for {chain order} $chain_orders {
    set previous [dict get $head_nets $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    [[dict get $out_buffers $chain] findITerm A] connect $previous
}
set removed 0
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "NULL" || [info exists ::scan_leaf($driver)] || [$driver isDoNotTouch] || \
            $driver in [dict values $in_buffers] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend loose [$input getName]
    }
}

# every hop against the rule, on the new connections
set crossings 0
set closest inf
foreach {port first count} $domains {
    set placed 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set order [dict get $chain_orders $chain]
        set previous ""
        set net [dict get $head_nets $chain]
        foreach inst $order {
            if {[[$inst findITerm SI] getNet] ne $net || (!$single_domain && [scan_clock_port $inst] ne $port)} {
                utl::error FLW 927 "chain $chain is broken at [$inst getName]"
            }
            if {$previous ne "" && $::scan_leaf($previous) ne $::scan_leaf($inst)} {
                set margin [expr {$::scan_late($previous) - $::scan_late($inst)}]
                if {$margin < 0} {
                    utl::error FLW 927 [format "chain %d hops from %s to %s, clocked %.3f ps later" $chain \
                        [$previous getName] [$inst getName] [expr {-$margin}]]
                }
                incr crossings
                set closest [expr {min($closest, $margin)}]
            }
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {[[[dict get $out_buffers $chain] findITerm A] getNet] ne $net} {
            utl::error FLW 927 "chain $chain does not end at scan_out\[$chain\]"
        }
        incr placed [llength $order]
    }
    if {$placed != [llength [dict get $domain_flops $port]]} {
        utl::error FLW 927 "$placed of [llength [dict get $domain_flops $port]] flops are on chains"
    }
}

# chain list
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {port first count} $domains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set order [dict get $chain_orders $chain]
        puts $chain_file "chain $chain [llength $order]"
        foreach inst $order {
            puts $chain_file "  [$inst getName]"
        }
    }
}
close $chain_file

lassign [scan_hop_wire $all_flops [dict values $out_buffers] [dict values $in_buffers]] flop_wire port_wire
set leaves [llength [lsort -unique [lmap inst $all_flops {set ::scan_leaf($inst)}]]]
utl::info FLW 928 [format "reordered %d scan flops on %d clock leaves into chains of %s, %d unclocked flops left off" \
    [llength $all_flops] $leaves [join [lsort -unique [lmap {chain order} $chain_orders {llength $order}]] ", "] \
    $unclocked]
utl::info FLW 929 [format "%d hops change leaf, none to a flop clocked later at %s (closest %.3f ps);\
    %d buffers left without load removed" $crossings $corner $closest $removed]
utl::info FLW 930 [format "hop wire between flops %.1f um, before %.1f um; at the scan ports %.1f um, before %.1f um" \
    [expr {double($flop_wire) / $dbu}] [expr {double($flop_wire_before) / $dbu}] \
    [expr {double($port_wire) / $dbu}] [expr {double($port_wire_before) / $dbu}]]

estimate_parasitics -placement
