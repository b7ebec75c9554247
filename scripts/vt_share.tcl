
# Counts the instances of each threshold flavor in a level's netlist or DEF.
# Tap, fill and decap cells are left out, because they carry no logic and,
# being mostly RVT, they would lower the SLVT share. Macros are counted
# apart. Usage: tclsh vt_share.tcl SLICE_FILE ENGINE_FILE

set limit_pct 32.0
set slice_copies 8

# VT_SHARE_MACROS lists the macro masters as glob patterns, and
# VT_SHARE_EACH_LEVEL=1 holds the slice and the top to the limit as well.
set macro_patterns {fakeregfile_*}
if {[info exists ::env(VT_SHARE_MACROS)] && $::env(VT_SHARE_MACROS) ne ""} {
    set macro_patterns $::env(VT_SHARE_MACROS)
}
set each_level [expr {[info exists ::env(VT_SHARE_EACH_LEVEL)] && $::env(VT_SHARE_EACH_LEVEL) eq "1"}]

if {[llength $argv] != 2} {
    puts stderr "usage: vt_share.tcl SLICE_FILE ENGINE_FILE (each a Verilog netlist or a DEF)"
    exit 2
}
lassign $argv slice_file engine_file

proc fail {message} {
    puts "FAIL vt_share: $message"
    exit 1
}

# instance masters of one file
proc masters {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set found {}
    if {[string match *.def $path]} {
        set declared -1
        set inside 0
        foreach line [split $text "\n"] {
            if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
                set inside 1
            } elseif {[string match "END COMPONENTS*" $line]} {
                set inside 0
            } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                lappend found $master
            }
        }
        if {$declared < 0} {
            fail "$path has no COMPONENTS section"
        }
        if {[llength $found] != $declared} {
            fail "$path declares $declared components and [llength $found] were read"
        }
    } else {
        if {[regexp -all -line {^module\s} $text] != 1} {
            fail "$path is not a flat netlist of one module"
        }
        set keywords {module endmodule input output inout wire assign supply0 supply1}
        foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+[\\A-Za-z_]} $text] {
            if {$master ni $keywords} {
                lappend found $master
            }
        }
    }
    if {[llength $found] == 0} {
        fail "no instance found in $path"
    }
    return $found
}

proc macro_master {master} {
    global macro_patterns
    foreach pattern $macro_patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# counts by class
proc classify {path} {
    set counts [dict create LVT 0 RVT 0 SLVT 0 physical 0 macro 0 lgu_slice 0]
    foreach master [masters $path] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
            dict incr counts physical
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
            dict incr counts [dict get {R RVT L LVT SL SLVT} $flavor]
        } elseif {$master eq "lgu_slice"} {
            dict incr counts lgu_slice
        } elseif {[macro_master $master]} {
            dict incr counts macro
        } else {
            fail "$path: instance of $master, which is neither a kit cell nor a known macro"
        }
    }
    return $counts
}

proc cells {counts} {
    expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}
}

proc share {counts flavor} {
    expr {100.0 * [dict get $counts $flavor] / [cells $counts]}
}

proc report {name counts} {
    global limit_pct
    set slvt [share $counts SLVT]
    set verdict [expr {$slvt <= $limit_pct ? "within" : "over"}]
    puts [format "%-8s cells %7d   LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%  (%s %.0f%%)   physical %d  macros %d" \
        $name [cells $counts] [share $counts LVT] [share $counts RVT] $slvt $verdict $limit_pct \
        [dict get $counts physical] [expr {[dict get $counts macro] + [dict get $counts lgu_slice]}]]
}

set slice [classify $slice_file]
set top [classify $engine_file]
if {[dict get $top lgu_slice] != $slice_copies} {
    fail "$engine_file holds [dict get $top lgu_slice] slices, not $slice_copies"
}
if {[cells $slice] == 0 || [cells $top] == 0} {
    fail "a level has no standard cell"
}

# whole engine, every slice counted
set engine [dict create]
foreach class {LVT RVT SLVT physical macro} {
    dict set engine $class [expr {[dict get $top $class] + $slice_copies * [dict get $slice $class]}]
}
dict set engine lgu_slice 0

puts "slice:  $slice_file"
puts "engine: $engine_file"
report slice $slice
report top $top
report engine $engine

if {$each_level} {
    foreach {name counts} [list slice $slice top $top] {
        set level_slvt [share $counts SLVT]
        if {$level_slvt > $limit_pct} {
            puts [format "FAIL vt_share: SLVT is %.1f%% of the %s's cells, limit %.0f%%" $level_slvt $name $limit_pct]
            exit 1
        }
    }
}

set slvt [share $engine SLVT]
if {$slvt > $limit_pct} {
    puts [format "FAIL vt_share: SLVT is %.1f%% of the engine's cells, limit %.0f%%" $slvt $limit_pct]
    exit 1
}
if {$each_level} {
    puts [format "PASS vt_share: SLVT is %.1f%% of the engine's cells, %.1f%% of the slice's and %.1f%% of the top's, limit %.0f%%" \
        $slvt [share $slice SLVT] [share $top SLVT] $limit_pct]
} else {
    puts [format "PASS vt_share: SLVT is %.1f%% of the engine's cells, limit %.0f%%" $slvt $limit_pct]
}
