# parasitics of a routed DEF from the open extractor
# Cut layers get the kit's via resistances, which the platform's setRC.tcl
# gives in kilohms for the estimator and the technology LEF leaves at zero.
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $channel]
close $channel
set cuts 0
foreach {match layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    set ohms [expr {$kilohms * 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts [format "via %s %.1f ohm" $layer $ohms]
    incr cuts
}
if {!$cuts} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
