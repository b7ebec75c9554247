# placed or clock-tree database of a level: netlist and estimated parasitics
# These stand in for the routed files until they exist, so figures from
# them are estimates.
source [file join [file dirname [info script]] .. flow common read_libraries.tcl]
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
