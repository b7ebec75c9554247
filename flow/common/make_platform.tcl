#!/usr/bin/env tclsh
# usage: make_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: make_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM"
    exit 2
}

proc files_below {dir} {
    set found {}
    foreach path [glob -nocomplain -directory $dir *] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_below $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# fresh copy
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# withdrawn register file
set withdrawn fakeregfile_128x64
set removed 0
foreach path [files_below $target] {
    if {[string match "${withdrawn}*" [file tail $path]]} {
        file delete $path
        incr removed
    }
}
if {$removed != 3} {
    puts stderr "expected the LEF, Liberty and model of $withdrawn, removed $removed files"
    exit 1
}

# macro internal power
# Sign-off adds the specified power of each macro, so the placeholder
# energy per clock edge in the kit's view would count twice.
set liberty $target/lib/NLDM/fakeregfile_64x64.lib
set kept {}
set depth 0
set skipping 0
set groups 0
foreach line [split [read_text $liberty] "\n"] {
    if {!$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set skipping 1
        set depth 0
        incr groups
    }
    if {$skipping} {
        incr depth [regexp -all {\{} $line]
        incr depth [expr {-[regexp -all {\}} $line]}]
        if {$depth <= 0} {
            set skipping 0
        }
        continue
    }
    lappend kept $line
}
if {$groups == 0 || $skipping} {
    puts stderr "no complete internal_power group found in $liberty"
    exit 1
}
write_text $liberty [join $kept "\n"]

# no reference may remain
foreach path [files_below $target] {
    if {[file size $path] > 50000000} {
        continue
    }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string first $withdrawn $text] >= 0} {
        puts stderr "$path still names $withdrawn"
        exit 1
    }
}

puts "platform $target: removed $removed files of $withdrawn, $groups internal_power groups of fakeregfile_64x64"
