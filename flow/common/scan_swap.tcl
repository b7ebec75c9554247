# scan flops
# Every DFFHQN becomes the SDFH of the same drive and Vt, with its scan
# enable on the scan_en port. Scan inputs stay open until the chains are
# stitched by location after global placement. Instances that match
# SCAN_EXCLUDE (synchronizer stages) stay plain.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    utl::error FLW 931 "scan_en is not connected"
}
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF} $name]} {
        continue
    }
    set excluded 0
    foreach pattern $exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQN} $name SDFH]]
    if {![regexp {^DFFHQN} $name] || $twin eq "NULL"} {
        lappend plain "[$inst getName] ($name)"
        continue
    }
    # the twin has two more pins, so the instance is made anew
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $plain]} {
    utl::error FLW 932 "flops without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 933 "swapped $swapped flops to scan flops, left $kept synchronizer flops plain"
