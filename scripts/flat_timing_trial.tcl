# placed or clock-tree database of a level: netlist and estimated parasitics
# These stand in for the routed files until they exist, so figures from
# them are estimates.
source [file join [file dirname [info script]] .. flow common read_libraries.tcl]
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# With TRIAL_LAYERS (signal and clock layer ranges, such as M2-M7 M6-M7) the
# nets are estimated on a global route of this session. The placement
# estimate leaves out the spare cells' tie nets, which flat timing then
# refuses as loaded nets without parasitics.
if {[info exists ::env(TRIAL_LAYERS)] && $::env(TRIAL_LAYERS) ne ""} {
    lassign $::env(TRIAL_LAYERS) signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
