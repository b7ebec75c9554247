proc fail {message} {
    puts "FAIL scan_hops: $message"
    exit 1
}

foreach name {HOPS_DATABASE HOPS_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(HOPS_DATABASE) $::env(HOPS_SDC) \
        [expr {[info exists ::env(BLOCK_LIBERTY)] ? $::env(BLOCK_LIBERTY) : ""}]] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}

# fast corner, as the flow reads it
set liberty_files [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*]]
set liberty_files [lsearch -all -inline -regexp $liberty_files {_(L|R|SL)VT_FF_nldm_2(11120|20122|20123)\.lib}]
if {[llength $liberty_files] != 15} {
    fail "found [llength $liberty_files] of the 15 fast Liberty files in $::env(PLATFORM_DIR)"
}
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach liberty $::env(BLOCK_LIBERTY) {
        read_liberty $liberty
    }
}
read_db $::env(HOPS_DATABASE)
read_sdc $::env(HOPS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CTS_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
estimate_parasitics -placement
set block [ord::get_db_block]

# A database that is read again, or one that repair has changed since the
# chains were ordered, can show leaf arrivals a few ps off those that the
# flow judged. HOPS_TOLERANCE (ps) lets such hops pass, and they are counted.
set tolerance [expr {[info exists ::env(HOPS_TOLERANCE)] ? $::env(HOPS_TOLERANCE) : 0.0}]
if {![string is double -strict $tolerance] || $tolerance < 0} {
    fail "HOPS_TOLERANCE is not a time in ps: $tolerance"
}

proc late_arrival {inst} {
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins [$inst getName]/CLK]
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}

# scan flops with a timed clock
# A spare whose clock pin is tied has no arrival and is on no chain.
set flops [dict create]
set untimed 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set late [expr {$clock_net eq "NULL" ? "" : [late_arrival $inst]}]
    if {$late eq ""} {
        incr untimed
        continue
    }
    dict set flops $inst [list [$clock_net getName] $late]
}
if {[dict size $flops] == 0} {
    fail "no scan flop with a clock arrival in $::env(HOPS_DATABASE)"
}

# each hop, back from the scan input through buffers and inverters
# Hold buffers count while every cell between them and the scan input is a
# hold buffer too. Repair can hand a scan input to logic that computes the
# same value, and such a hop cannot be judged here.
set hops 0
set unjudged {}
set across 0
set broken {}
set tolerated 0
set scan_holds [dict create]
dict for {inst data} $flops {
    lassign $data leaf late
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] has no scan input net"
    }
    set counting 1
    set source ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $flops $driver]} {
            set source $driver
            break
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master] || [$driver findITerm A] eq "NULL"} {
            break
        }
        if {$counting && [string match hold* [$driver getName]]} {
            dict set scan_holds [$driver getName] 1
        } else {
            set counting 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$source eq ""} {
        lappend unjudged [$inst getName]
        continue
    }
    if {$source eq "NULL"} {
        continue
    }
    incr hops
    lassign [dict get $flops $source] source_leaf source_late
    if {$source_leaf eq $leaf} {
        continue
    }
    incr across
    if {$late > $source_late + $tolerance} {
        lappend broken [list [expr {$late - $source_late}] [$source getName] [$inst getName]]
    } elseif {$late > $source_late} {
        incr tolerated
    }
}
if {$hops == 0} {
    fail "no hop between scan flops found"
}

set holds 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr holds
    }
}

puts "$::env(HOPS_DATABASE): [dict size $flops] scan flops, $untimed untimed, $hops hops between them, $across across clock leaves"
if {[llength $unjudged]} {
    puts "[llength $unjudged] scan inputs behind logic, not judged: [lrange $unjudged 0 4]"
}
foreach item [lrange [lsort -real -decreasing -index 0 $broken] 0 9] {
    lassign $item later source target
    puts [format "  %s to %s: clocked %.3f ps later" $source $target $later]
}
puts "FIGURE scan_hops later_clocked [llength $broken] within_tolerance $tolerated across_leaves $across\
    hold_buffers_on_scan_inputs [dict size $scan_holds] hold_buffers $holds not_judged [llength $unjudged]"
if {[llength $broken]} {
    fail "[llength $broken] hops go to a flop on another leaf clocked more than $tolerance ps later"
}
puts "PASS scan_hops"
