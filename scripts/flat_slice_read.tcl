# one slice alone, flat: one corner's libraries, the slice's netlist and
# parasitics, and one mode's constraints of the slice's own level
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
}

foreach name {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC FLAT_MACRO_LIBERTY PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "cannot read $::env($name) ($name)"
    }
}
if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
}

# libraries, as flat_timing_read.tcl reads them
set process [dict get {slow SS fast FF} $corner]
set libraries [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${process}_nldm_2*.lib*]]
if {[llength $libraries] == 0} {
    fail "no $process Liberty under $::env(PLATFORM_DIR)"
}
foreach liberty $libraries {
    if {[regexp {_(L|R|SL)VT_} $liberty] && ![regexp {_250407} $liberty]} {
        read_liberty $liberty
    }
}
foreach liberty $::env(FLAT_MACRO_LIBERTY) {
    if {![file readable $liberty]} {
        fail "cannot read $liberty (FLAT_MACRO_LIBERTY)"
    }
    read_liberty $liberty
    set macro [file rootname [file tail $liberty]]
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        fail "$liberty holds no cell $macro"
    }
}

# netlist and the level's own constraints, which derate the macros
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design lgu_slice
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SLICE_SPEF)

# every loaded net must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> unannotated listed]} {
    fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach name $listed {
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    fail "loaded nets without parasitics: [lrange $loaded 0 9]"
}
