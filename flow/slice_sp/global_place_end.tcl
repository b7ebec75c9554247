# chains stitched by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# port buffers at the flow's own cell
# Placement and repair priced by power put delay cells on the ports, whose
# slow edges reach the top's nets at the slice pins and delay every output,
# so the port buffers are held at the flow's cell from here on.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set replaced 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]]} {
            continue
        }
        if {[regexp {^HB} [[$inst getMaster] getName]]} {
            $inst swapMaster $port_master
            incr replaced
        }
        $inst setDoNotTouch 1
    }
}
utl::info FLW 973 "$replaced port buffers given $::env(PORT_BUFFER) in place of a delay cell"
