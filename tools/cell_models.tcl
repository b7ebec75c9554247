set output [lindex $argv 0]
set libraries [lrange $argv 1 end]
if {$output eq "" || [llength $libraries] == 0} {
    error "cell models need an output file and at least one Liberty file"
}

read_liberty $libraries
write_cell_models $output
