# placed database against the flow's rules
# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or a supply pin off its net. The grid itself is checked
# on the floorplan, because globally placed cells are not yet on the rails.
source [file join [file dirname [info script]] read_libraries.tcl]
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# unconstrained endpoints
# Ports without a delay and registers without a clock count as well. Scan
# inputs stay open until the chains are stitched, and are only counted.
set open_scan_inputs {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
}
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
}
set unconstrained {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $open_scan_inputs $name]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints or ports, such as [lrange $unconstrained 0 4]"
}
puts "scan inputs open until stitching: [dict size $open_scan_inputs]"

# constraints that match nothing
# Every time the flow reads the constraints, a query that finds nothing
# or a command that is left with an empty list is warned of.
set matched_nothing {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]] {
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
            lappend matched_nothing "[file tail $log]: $line"
        }
    }
    close $channel
}
foreach line [lsort -unique $matched_nothing] {
    fail "constraint matches nothing, $line"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "macro $name stands on row [$row getName]"
            break
        }
    }
}
puts "macros checked: [llength $macros]"

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}
if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: passed"
