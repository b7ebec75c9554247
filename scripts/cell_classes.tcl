proc fail {message} {
    puts "FAIL cell_classes: $message"
    exit 1
}

foreach name {CLASSES_DATABASE CLASSES_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "cannot read $::env($name) ($name)"
    }
}
set other_limit 0.05

# instances of the synthesized netlist
# The netlist is flat, one module with each instance headed on a line of its own, as synthesis
# writes it. Every line must be understood, so that no instance is missed.
set synthesized [dict create]
set module ""
set header 0
set closers 0
set number 0
set channel [open $::env(CLASSES_NETLIST)]
while {[gets $channel line] >= 0} {
    incr number
    if {$header} {
        set header [expr {![regexp {\);\s*$} $line]}]
        continue
    }
    if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
        if {$module ne ""} {
            fail "second module $name in $::env(CLASSES_NETLIST), line $number"
        }
        set module $name
        set header [expr {![regexp {\);\s*$} $line]}]
    } elseif {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
        dict set synthesized [string trimleft $name \\] $master
    } elseif {[regexp {^\s*\);\s*$} $line]} {
        incr closers
    } elseif {![regexp {^\s*($|\.[\w$]+\s*\(.*\),?$|(input|output|inout|wire)\s.*;$|assign\s.*;$|endmodule$|/\*.*\*/$|\(\*.*\*\)$)} $line]} {
        fail "cannot parse line $number of $::env(CLASSES_NETLIST): [string range $line 0 79]"
    }
}
close $channel
if {$module eq "" || [dict size $synthesized] == 0} {
    fail "no module or no instance in $::env(CLASSES_NETLIST)"
}
if {$closers != [dict size $synthesized]} {
    fail "$closers statements closed for [dict size $synthesized] instances in $::env(CLASSES_NETLIST)"
}

# placed database
read_db $::env(CLASSES_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $module} {
    fail "database holds [$block getName], the netlist $module"
}

# classes by instance name, then by master
# Names are those the flow's stages give their cells. The first match wins.
set name_classes {
    {spare cells}                 {spare_*}
    {clock tree buffers}          {clkbuf_* clock_* store_clock_buffer_*}
    {design repair, slew and load} {load_slew*}
    {design repair, wire length}  {max_length* wire*}
    {design repair, capacitance}  {max_cap*}
    {setup repair, rebuffers}     {rebuffer* split*}
    {setup repair, clones}        {clone* gate_clone*}
    {setup repair, remapped gates} {remap*}
    {hold buffers}                {hold*}
    {port buffers}                {input* output*}
    {scan port buffers}           {scan_in_buffer_* scan_out_buffer_*}
    {scan enable tree}            {scan_enable_buffer_*}
}
set classes [dict create]
set examples [dict create]
set uncounted [dict create]
set resized 0
set swapped 0
set kept 0
set added [dict create]
set instances [dict create]

proc add_to {class name} {
    dict incr ::classes $class
    if {![dict exists $::examples $class] || [llength [dict get $::examples $class]] < 3} {
        dict lappend ::examples $class $name
    }
}

# The database escapes brackets in names, the netlist does not.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {[string match CORE_SPACER* $type]} {
        dict incr uncounted "fillers and decaps"
        continue
    }
    if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP" || [string match ENDCAP_* $type]} {
        dict incr uncounted "tap and edge cells"
        continue
    }
    if {$type eq "BLOCK"} {
        dict incr uncounted "blocks ($master_name)"
        if {[dict exists $synthesized $name]} {
            dict unset synthesized $name
        }
        continue
    }
    if {![string match CORE* $type]} {
        fail "$name has a master $master_name of type $type"
    }
    if {[dict exists $synthesized $name]} {
        set before [dict get $synthesized $name]
        if {$before ne $master_name} {
            if {[string match DFF* $before] && [string match SDF* $master_name]} {
                incr swapped
            } else {
                incr resized
            }
        }
        incr kept
        dict unset synthesized $name
        continue
    }
    set class ""
    foreach {candidate patterns} $name_classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set class $candidate
                break
            }
        }
        if {$class ne ""} {
            break
        }
    }
    if {$class eq ""} {
        if {[string match TIE* $master_name]} {
            set class "tie cells"
        } elseif {[string match ICG* $master_name]} {
            set class "clock gate clones"
        } else {
            set class other
        }
    }
    add_to $class $name
    dict set added $name $class
    dict set instances $name $inst
}
set removed [dict size $synthesized]
set placed [expr {$kept + [dict size $added]}]

# table
puts "cell classes of [$block getName]"
puts "database $::env(CLASSES_DATABASE)"
puts "netlist  $::env(CLASSES_NETLIST)"
puts ""
puts [format "%-34s %8s" class cells]
puts [format "%-34s %8d" "synthesized cells" [expr {$kept + $removed}]]
puts [format "%-34s %8d" "  removed by the flow" $removed]
puts [format "%-34s %8d" "  kept" $kept]
puts [format "%-34s %8d" "    of them scan flops swapped in" $swapped]
puts [format "%-34s %8d" "    of them resized or Vt-swapped" $resized]
set total_added 0
foreach {class patterns} [concat $name_classes {{tie cells} {} {clock gate clones} {} other {}}] {
    if {[dict exists $classes $class]} {
        puts [format "%-34s %8d  %s" "added: $class" [dict get $classes $class] \
            [join [dict get $examples $class] { }]]
        incr total_added [dict get $classes $class]
    }
}
puts [format "%-34s %8d" "placed cells" $placed]
puts [format "%-34s %8d" "growth over synthesis" [expr {$placed - $kept - $removed}]]
dict for {class count} $uncounted {
    puts [format "%-34s %8d" "not counted: $class" $count]
}
if {$removed > 0} {
    puts "removed, for instance [lrange [dict keys $synthesized] 0 2]"
}
if {$total_added != [dict size $added]} {
    fail "$total_added cells in the classes, [dict size $added] added"
}
set other [expr {[dict exists $classes other] ? [dict get $classes other] : 0}]
if {$other > $other_limit * [dict size $added]} {
    fail "$other of [dict size $added] added cells fall in no class"
}

# roots of the added buffers
# Each added buffer is traced back through added buffers to the synthesized
# cell or port that drives its tree, and the roots with the most buffers
# are listed with the pins that the tree ends on.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [$iterm getMTerm]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port $bterm {}]
    }
    return {}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc root_of {inst} {
    set seen 0
    while {[incr seen] < 200} {
        set net [input_net $inst]
        if {$net eq ""} {
            return "unconnected"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        lassign $driver kind object mterm
        if {$kind eq "port"} {
            return "port [$object getName]"
        }
        if {![dict exists $::added [string map {\\ {}} [$object getName]]]} {
            return "[$object getName]/[$mterm getName] ([[$object getMaster] getName])"
        }
        set inst $object
    }
    return "loop at [$inst getName]"
}

proc sink_pins {inst} {
    set pins {}
    set front [list $inst]
    set seen 0
    while {[llength $front] > 0 && [incr seen] < 2000} {
        set next {}
        foreach buffer $front {
            set net [output_net $buffer]
            if {$net eq ""} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[dict exists $::added [string map {\\ {}} [$sink getName]]]} {
                    lappend next $sink
                } elseif {[[$sink getMaster] getType] eq "BLOCK"} {
                    lappend pins "[[$sink getMaster] getName] pin"
                } else {
                    lappend pins [[$iterm getMTerm] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend pins port
            }
        }
        set front $next
    }
    return [lsort -unique $pins]
}

foreach class {{design repair, slew and load} {design repair, wire length} {setup repair, rebuffers}
    {hold buffers}} {
    if {![dict exists $classes $class]} {
        continue
    }
    set roots [dict create]
    set kinds [dict create]
    set ends [dict create]
    dict for {name inst_class} $added {
        if {$inst_class ne $class} {
            continue
        }
        set inst [dict get $instances $name]
        set root [root_of $inst]
        dict incr roots $root
        regsub -all {\d+} [lindex $root 0] N kind
        dict incr kinds $kind
        dict incr ends [join [sink_pins $inst] +]
    }
    puts ""
    puts "$class: [dict get $classes $class] cells on [dict size $roots] trees"
    foreach {root count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $roots] 0 11] {
        puts [format "  %6d  from %s" $count $root]
    }
    foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 11] {
        puts [format "  %6d  from drivers named %s" $count $kind]
    }
    foreach {pins count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ends] 0 7] {
        puts [format "  %6d  ending on %s" $count [expr {$pins eq "" ? "nothing" : $pins}]]
    }
}
puts ""
puts "PASS cell_classes: [$block getName], [dict size $added] cells added to $kept kept"
