proc fail {message} {
    puts "FAIL extract_parasitics: $message"
    exit 1
}

foreach name {EXTRACT_DEF EXTRACT_SPEF EXTRACT_BLOCK_LEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(EXTRACT_DEF) $::env(EXTRACT_BLOCK_LEF)] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# kit, register file and hardened blocks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(EXTRACT_BLOCK_LEF) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Neither the technology LEF nor the extraction rules give the cuts a
# resistance, so each cut takes the platform's estimate value, as in
# sign-off's extraction. Without them the mean clock arrival comes out
# 11 ps early at SS.
set cuts 0
set estimates [open $platform/setRC.tcl r]
foreach line [split [read $estimates] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            fail "no cut layer $name in the technology"
        }
        if {[$layer getResistance] == 0} {
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
}
close $estimates
if {$cuts == 0} {
    fail "no cut resistance taken from $platform/setRC.tcl"
}
puts "cut resistance from the platform's estimates on $cuts layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "PASS extract_parasitics: $::env(EXTRACT_SPEF)"
