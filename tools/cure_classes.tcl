proc fail {message} {
    puts "FAIL cure_classes: $message"
    exit 1
}

foreach name {CURE_LOG CURE_BEFORE CURE_AFTER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "cannot read $::env($name) ($name)"
    }
}

# The step's hooks and don't-use list come from the flow's variables.
if {![info exists ::env(DONT_USE_CELLS)]} {
    fail "DONT_USE_CELLS is not set, so this is not the flow's environment"
}

# commands of the flow's global-route step
# The step is replayed from its own log, so that libraries, constraints,
# hooks and repair options follow whichever flow wrote it. The database is
# CURE_BEFORE, which must be the one that the log read.
set libraries {}
set corners {}
set early_sources {}
set late_sources {}
set sdc ""
set pin_access ""
set global_route ""
set repair ""
set scanned ""
set flagged 0
set inserted 0
set repaired_nets 0
set stage read
set channel [open $::env(CURE_LOG)]
while {[gets $channel line] >= 0} {
    switch $stage {
        read {
            if {[regexp {^read_liberty\s+(-corner\s+(\S+)\s+)?(\S+)$} $line -> - corner file]} {
                lappend libraries $corner $file
                if {$corner ne "" && $corner ni $corners} {
                    lappend corners $corner
                }
            } elseif {[regexp {^source\s+(\S+)$} $line -> file]} {
                if {$sdc eq ""} {
                    lappend early_sources $file
                } else {
                    lappend late_sources $file
                }
            } elseif {[regexp {^read_sdc\s+(\S+)$} $line -> file]} {
                set sdc $file
            } elseif {[regexp {^pin_access(\s.*)?$} $line]} {
                set pin_access $line
            } elseif {[regexp {^#scanned instances\s*=\s*(\d+)} $line -> count]} {
                set scanned $count
            } elseif {[regexp {^global_route(\s.*)?$} $line] && $global_route eq ""} {
                set global_route $line
            } elseif {[regexp {^repair_design(\s.*)?$} $line]} {
                set repair $line
                set stage repair
            }
        }
        repair {
            if {[regexp {RSZ-9972\] Found (\d+) net} $line -> count]} {
                set flagged $count
            } elseif {[regexp {RSZ-0038\] Inserted (\d+) buffers in (\d+) nets} $line -> count nets]} {
                set inserted $count
                set repaired_nets $nets
            } elseif {[regexp {^(global_route|repair_timing|detailed_placement)} $line]} {
                break
            }
        }
    }
}
close $channel
foreach {name value} [list read_sdc $sdc pin_access $pin_access global_route $global_route \
    repair_design $repair "scanned instances" $scanned] {
    if {$value eq ""} {
        fail "no $name in $::env(CURE_LOG)"
    }
}
if {[llength $libraries] == 0} {
    fail "no read_liberty in $::env(CURE_LOG)"
}

# The congestion report of the replay must not overwrite the flow's.
set global_route_args {}
set skip 0
foreach word [lrange $global_route 1 end] {
    if {$skip} {
        set skip 0
    } elseif {$word in {-congestion_report_file -congestion_report_iter_step}} {
        set skip 1
    } else {
        lappend global_route_args $word
    }
}

# design as the step loaded it
if {[llength $corners] > 0} {
    define_corners {*}$corners
}
foreach file $early_sources {
    source $file
}
foreach {corner file} $libraries {
    if {$corner eq ""} {
        read_liberty $file
    } else {
        read_liberty -corner $corner $file
    }
}
read_db $::env(CURE_BEFORE)
set block [ord::get_db_block]
if {[llength [$block getInsts]] != $scanned} {
    fail "$::env(CURE_BEFORE) has [llength [$block getInsts]] instances, the step read $scanned"
}
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr blocks
    }
}
if {$blocks == 0} {
    fail "$::env(CURE_BEFORE) holds no block"
}
read_sdc $sdc
foreach file $late_sources {
    source $file
}
if {$::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
eval $pin_access
global_route {*}$global_route_args
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# classes of nets
# A net takes the class of the block pin or port that it reaches, itself or
# through buffers and inverters. Others go by what they connect: scan
# inputs and enables, then the name of the register or port that drives
# them through buffers, then the first named register that they reach
# through logic.
set class_order {{stream data} broadcast {weight words} {result entries} {rank sums} scan
    {reset and test} clock other}

proc block_pin_class {pin} {
    switch -glob -- $pin {
        bc_* {return broadcast}
        wt_* {return "weight words"}
        ro_* {return "result entries"}
        rk_* {return "rank sums"}
        scan_* {return scan}
        rst_n {return "reset and test"}
        clk {return clock}
    }
    return other
}

proc port_class {port} {
    switch -glob -- $port {
        wgt_* - act_* {return "stream data"}
        res_* {return "result entries"}
        scan_* {return scan}
        rst_n - test_mode {return "reset and test"}
        clk - hclk {return clock}
    }
    return other
}

proc name_class {name} {
    set name [string map {\\ {}} $name]
    foreach {class patterns} {
        {reset and test} {*rst_n* *reset*}
        {stream data} {u_distributor.u_wgt_buffer.* u_distributor.u_act_buffer.*}
        broadcast {u_spine.*control_out* u_distributor.control*}
        {weight words} {u_spine.*data_out* u_distributor.wt_data*}
        {result entries} {u_collector.*}
        {rank sums} {u_gather.*}
        scan {scan_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }

    # Cells of synthesis and of the flow carry no hierarchy in their names.
    if {[string first . $name] >= 0} {
        return other
    }
    return ""
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_key {net} {
    set iterm [driver_iterm $net]
    if {$iterm ne ""} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    return ""
}

proc first_class {classes} {
    foreach class $::class_order {
        if {$class in $classes} {
            return $class
        }
    }
    return other
}

proc net_class {net} {
    # nets joined by buffers and inverters
    set group [list $net]
    set root ""
    set current $net
    for {set step 0} {$step < 50} {incr step} {
        set iterm [driver_iterm $current]
        if {$iterm eq "" || ![is_repeater [$iterm getInst]]} {
            set root $iterm
            break
        }
        set current [input_net [$iterm getInst]]
        if {$current eq ""} {
            break
        }
        lappend group $current
    }
    set front [list $net]
    while {[llength $front] > 0 && [llength $group] < 500} {
        set next {}
        foreach member $front {
            foreach iterm [$member getITerms] {
                if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                    foreach output [output_nets [$iterm getInst]] {
                        lappend group $output
                        lappend next $output
                    }
                }
            }
        }
        set front $next
    }

    # block pins and ports
    set classes {}
    set ends {}
    foreach member $group {
        foreach iterm [$member getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                lappend classes [block_pin_class [[$iterm getMTerm] getName]]
            } elseif {[$iterm isInputSignal] && ![is_repeater $inst]} {
                lappend ends $iterm
            }
        }
        foreach bterm [$member getBTerms] {
            lappend classes [port_class [$bterm getName]]
        }
    }
    if {[llength $classes] > 0} {
        return [first_class $classes]
    }

    # scan hops and scan enables
    set scan_pins 0
    foreach iterm $ends {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            incr scan_pins
        }
    }
    if {[llength $ends] > 0 && $scan_pins == [llength $ends]} {
        return scan
    }

    # driving register, then registers reached through logic
    if {$root ne ""} {
        set class [name_class [[$root getInst] getName]]
        if {$class ne ""} {
            return $class
        }
    }
    set seen [dict create]
    set front $ends
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        set classes {}
        foreach iterm $front {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set class [name_class [$inst getName]]
            if {$class ne ""} {
                lappend classes $class
                continue
            }
            foreach output [output_nets $inst] {
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next $load
                    }
                }
            }
        }
        if {[llength $classes] > 0} {
            return [first_class $classes]
        }
        set front $next
    }
    return other
}

# nets before the repair, by the pin that drives them
set nets [dict create]
set at_blocks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set key [driver_key $net]
    if {$key eq ""} {
        continue
    }
    set at_block 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set at_block 1
            break
        }
    }
    dict set nets $key [list [string map {\\ {}} [$net getName]] [net_class $net] $at_block]
    if {$at_block} {
        dict incr at_blocks [lindex [dict get $nets $key] 1]
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# key of the net in which an added buffer stands
proc root_key {inst} {
    for {set step 0} {$step < 200} {incr step} {
        set net [input_net $inst]
        if {$net eq ""} {
            return ""
        }
        set iterm [driver_iterm $net]
        if {$iterm eq ""} {
            foreach bterm [$net getBTerms] {
                return "port [$bterm getName]"
            }
            return ""
        }
        set driver [$iterm getInst]
        if {[dict exists $::before [$driver getName]]} {
            return "[$driver getName]/[[$iterm getMTerm] getName]"
        }
        set inst $driver
    }
    return ""
}

# buffers and resized drivers by net, after one repair
proc repair_changes {} {
    set buffers [dict create]
    set resized [dict create]
    set untraced 0
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::before $name]} {
            set key [root_key $inst]
            if {$key eq "" || ![dict exists $::nets $key]} {
                incr untraced
            } else {
                dict incr buffers $key
            }
        } elseif {[dict get $::before $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set resized "$name/[[$iterm getMTerm] getName]" 1
                }
            }
        }
    }
    set removed 0
    dict for {name master} $::before {
        if {![dict exists $present $name]} {
            incr removed
        }
    }
    return [list $buffers $resized $untraced $removed]
}

# repair as the flow ran it, then without the cure
begin_trial
set replay_log [file join [file dirname $::env(CURE_LOG)] cure_classes_repair.log]
log_begin $replay_log
eval $repair
log_end
set replay_flagged -1
set channel [open $replay_log]
regexp {RSZ-9972\] Found (\d+) net} [read $channel] -> replay_flagged
close $channel
lassign [repair_changes] cure_buffers cure_resized cure_untraced cure_removed
end_trial -undo
set_signoff_parts -noise_cures 0
eval $repair
lassign [repair_changes] plain_buffers plain_resized plain_untraced plain_removed

set cure_total 0
dict for {key count} $cure_buffers {
    incr cure_total $count
}
set cure_total [expr {$cure_total + $cure_untraced}]
# The replay must find the same nets to cure. Where power is priced, the
# repair's choice of cells follows a sampled test run and the buffer count
# may differ, which the record then states.
if {$replay_flagged != $flagged} {
    fail "the replay found $replay_flagged nets to cure, the step $flagged"
}
if {$cure_total != $inserted} {
    puts "note: the replay inserted $cure_total buffers, the step $inserted"
}
if {$cure_untraced > 0} {
    fail "$cure_untraced buffers of the replay lead to no net of $::env(CURE_BEFORE)"
}

# nets that only the cure changed
set cured [dict create]
set buffers_of [dict create]
set also_plain 0
set resized_only 0
foreach key [lsort -unique [concat [dict keys $cure_buffers] [dict keys $cure_resized]]] {
    if {[dict exists $plain_buffers $key] || [dict exists $plain_resized $key]} {
        incr also_plain
        continue
    }
    lassign [dict get $nets $key] name class at_block
    dict lappend cured $class $key
    if {[dict exists $cure_buffers $key]} {
        dict incr buffers_of $class [dict get $cure_buffers $key]
    } else {
        incr resized_only
    }
}

# buffers that the layout keeps
# The load_slew buffers of the routed database that the database before
# global routing lacks, traced through added cells to the net they split.
ord::clear
read_db $::env(CURE_AFTER)
set block [ord::get_db_block]
set kept [dict create]
set kept_total 0
set kept_untraced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match load_slew* $name] || [dict exists $before $name]} {
        continue
    }
    incr kept_total
    set key [root_key $inst]
    if {$key eq "" || ![dict exists $nets $key]} {
        incr kept_untraced
        continue
    }
    dict incr kept [lindex [dict get $nets $key] 1]
}
if {$kept_total == 0 && $inserted > 0} {
    fail "$::env(CURE_AFTER) keeps none of the $inserted buffers of the step; is it the routed database?"
}

# table
puts "nets at blocks cured against switching neighbours"
puts "before   $::env(CURE_BEFORE)"
puts "after    $::env(CURE_AFTER)"
puts "step log $::env(CURE_LOG)"
puts ""
puts [format "%-16s %8s %10s %8s %10s %10s" class cured "at a pin" buffers "in layout" "pin nets"]
set totals {0 0 0 0 0}
foreach class $class_order {
    set keys [expr {[dict exists $cured $class] ? [dict get $cured $class] : {}}]
    set pinned 0
    foreach key $keys {
        incr pinned [lindex [dict get $nets $key] 2]
    }
    set row [list [llength $keys] $pinned \
        [expr {[dict exists $buffers_of $class] ? [dict get $buffers_of $class] : 0}] \
        [expr {[dict exists $kept $class] ? [dict get $kept $class] : 0}] \
        [expr {[dict exists $at_blocks $class] ? [dict get $at_blocks $class] : 0}]]
    if {[lsearch -exact -not $row 0] < 0} {
        continue
    }
    puts [format "%-16s %8d %10d %8d %10d %10d" $class {*}$row]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts [format "%-16s %8d %10d %8d %10d %10d" total {*}$totals]
puts ""
puts "step:   RSZ-9972 $flagged nets; RSZ-0038 $inserted buffers in $repaired_nets nets"
puts "replay: [dict size $cure_buffers] nets buffered and [dict size $cure_resized] drivers resized with the cure,\
    [dict size $plain_buffers] and [dict size $plain_resized] without it ($plain_removed removed);\
    $also_plain nets changed either way are left out, $resized_only cured nets have a resized driver and no buffer"
puts "layout: $kept_total load_slew buffers added after the tree, $kept_untraced of them not traced to a net"

# cured nets one by one, for comparing layouts
if {[info exists ::env(CURE_NETS)] && $::env(CURE_NETS) ne ""} {
    set channel [open $::env(CURE_NETS) w]
    puts $channel "driver\tnet\tclass\tat_block\tbuffers"
    dict for {class keys} $cured {
        foreach key $keys {
            lassign [dict get $nets $key] name - at_block
            set count [expr {[dict exists $cure_buffers $key] ? [dict get $cure_buffers $key] : 0}]
            puts $channel [join [list [string map {\\ {}} $key] $name $class $at_block $count] \t]
        }
    }
    close $channel
    puts "nets    $::env(CURE_NETS)"
}
puts ""
puts "PASS cure_classes: [lindex $totals 0] nets cured, RSZ-9972 counted $flagged"
