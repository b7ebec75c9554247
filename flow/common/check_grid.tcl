# supply grid of a floorplan
# Every shape, tap and macro supply pin must reach the supply pins.
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
        puts "FAIL supply $net has unconnected shapes or instances"
        incr failures
    }
}
if {$failures} {
    puts "check_grid: $failures failures"
    exit 1
}
puts "check_grid: passed"
