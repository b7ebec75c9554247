# Every instance of a level gets the class that make cell-classes gives it,
# so cell_classes.tcl is run first, on the same database and netlist, and
# its tables are kept. Cells that it leaves out get classes of their own.
if {![info exists ::env(INSTANCE_CLASSES)] || $::env(INSTANCE_CLASSES) eq ""} {
    puts "FAIL instance_classes: INSTANCE_CLASSES is not set"
    exit 1
}
source [file join [file dirname [info script]] cell_classes.tcl]

proc fail {message} {
    puts "FAIL instance_classes: $message"
    exit 1
}
foreach name {block added} {
    if {![info exists ::$name]} {
        fail "cell_classes.tcl left no $name"
    }
}

set sequential {DFF* SDF* DHL* DLL* ASYNC_DFF*}
set thresholds {_SL SLVT _L LVT _R RVT}
set square [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]

set channel [open $::env(INSTANCE_CLASSES) w]
puts $channel "instance\tmaster\tclass\tarea_um2\tvt"
set counts [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set class macros
    } elseif {[string match CORE_SPACER* $type]} {
        set class "fillers and decaps"
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP" || [string match ENDCAP_* $type]} {
        set class "tap and edge cells"
    } elseif {[dict exists $added $name]} {
        set class [dict get $added $name]
    } elseif {[string match ICG* $master_name]} {
        set class "clock gates"
    } elseif {[string match TIE* $master_name]} {
        set class "tie cells"
    } else {
        set class "combinational logic"
        foreach pattern $sequential {
            if {[string match $pattern $master_name]} {
                set class registers
                break
            }
        }
    }
    set vt -
    if {$type ne "BLOCK"} {
        foreach {suffix flavor} $thresholds {
            if {[string match *$suffix $master_name]} {
                set vt $flavor
                break
            }
        }
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    puts $channel [join [list $name $master_name $class [format %.4f $area] $vt] \t]
    dict incr counts $class
}
close $channel
if {[dict size $counts] == 0} {
    fail "no instance in [$block getName]"
}
puts "PASS instance_classes: [llength [$block getInsts]] instances in [dict size $counts] classes\
    written to $::env(INSTANCE_CLASSES)"
