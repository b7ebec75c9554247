# whole engine, flat: one corner's libraries, both levels' netlists and
# parasitics, and one mode's constraints
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
set slice_copies 8

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
}

foreach name {FLAT_ENGINE_NETLIST FLAT_SLICE_NETLIST FLAT_ENGINE_SPEF FLAT_SLICE_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {FLAT_ENGINE_NETLIST FLAT_SLICE_NETLIST FLAT_ENGINE_SPEF FLAT_SLICE_SPEF} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "cannot read $::env($name) ($name)"
    }
}
if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
}
set sdc $root/constraints/engine_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
if {![file readable $sdc]} {
    fail "no constraints for mode $mode ($sdc)"
}

# libraries
set process [dict get {slow SS fast FF} $corner]
set libraries [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${process}_nldm_2*.lib*]]
if {[llength $libraries] == 0} {
    fail "no $process Liberty under $::env(PLATFORM_DIR)"
}
# the later SIMPLE_RVT_FF release is passed over, as in the flow's lists
foreach liberty $libraries {
    if {[regexp {_(L|R|SL)VT_} $liberty] && ![regexp {_250407} $liberty]} {
        read_liberty $liberty
    }
}

# macros, the register file unless FLAT_MACRO_LIBERTY lists other views, each
# holding one macro of its own name
set macro_libraries [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
if {[info exists ::env(FLAT_MACRO_LIBERTY)] && $::env(FLAT_MACRO_LIBERTY) ne ""} {
    set macro_libraries $::env(FLAT_MACRO_LIBERTY)
}
set macro_cells {}
foreach liberty $macro_libraries {
    if {![file readable $liberty]} {
        fail "cannot read $liberty (FLAT_MACRO_LIBERTY)"
    }
    read_liberty $liberty
    set macro [file rootname [file tail $liberty]]
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        fail "$liberty holds no cell $macro"
    }
    lappend macro_cells $macro
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design lgu_engine
set slices [get_cells u_slice*]
if {[llength $slices] != $slice_copies} {
    fail "[llength $slices] slice instances in the engine, not $slice_copies"
}

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The macros have only a typical view. Their own level's constraints give
# them twice the derate, and the engine's do not name them.
foreach macro $macro_cells {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# parasitics, one copy of the slice's for every instance
read_spef $::env(FLAT_ENGINE_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# every loaded net must carry parasitics
# Unread AHB-Lite inputs and unused adder outputs drive nothing, and the
# extraction leaves their nets out.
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
