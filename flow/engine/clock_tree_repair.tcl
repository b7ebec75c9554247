set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# register clock pins below a net, through buffers, inverters and gates
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL" || [regexp {^DFF} [$master getName]]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set output [$inst findITerm [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# a value of one of the slice view's clock tree tables at a slew
proc clock_tree_path {liberty kind slew} {
  set channel [open $liberty r]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$start < 0} {
    utl::error FLW 981 "no ${kind}_clock_tree_path in $liberty"
  }
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# registers at the slices' own latency
# The slice flops lie a clock tree path (the middle of the view's shortest
# and longest) behind the slice pin. Where the top's registers come later
# than that, every slice driver is delayed, and a register group that
# comes early is delayed at its root.
set_propagated_clock [all_clocks]
set slice_pins [lmap iterm $::engine_slice_pins {get_pins [[$iterm getInst] getName]/clk}]
set registers [register_pins [[$block findBTerm clk] getNet]]
set groups {}
for {set column 0} {$column < 4} {incr column} {
  lappend groups [register_pins [$block findNet clock_registers_${column}_net]]
}
set tolerance 9.0
set ::clock_delays 0

# The tap nets are held, so each is freed for its own insertion.
proc delay_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  set feed [get_nets [[[$inst findITerm A] getNet] getName]]
  unset_dont_touch $feed
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins $name/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_delay_$::clock_delays -net_name clock_delay_$::clock_delays
  set_dont_touch $feed
  incr ::clock_delays
}

proc slice_target {slice_pins} {
  set slew [tcl::mathfunc::max {*}[lmap pin $slice_pins {get_property $pin slew_max_rise}]]
  set inside [expr {([clock_tree_path $::env(SLICE_LIB_SLOW) min $slew] + \
    [clock_tree_path $::env(SLICE_LIB_SLOW) max $slew]) / 2.0}]
  return [expr {[mean_arrival $slice_pins] + $inside}]
}

for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set target [slice_target $slice_pins]
  set arrival [mean_arrival $registers]
  utl::info FLW 982 [format "slice flops at %.1f ps, top registers at %.1f ps" $target $arrival]
  if {$arrival - $target <= $tolerance} {
    break
  }
  for {set column 0} {$column < 4} {incr column} {
    delay_driver clock_slices_$column
  }
}
for {set column 0} {$column < 4} {incr column} {
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set target [slice_target $slice_pins]
    set arrival [mean_arrival [lindex $groups $column]]
    utl::info FLW 982 [format "register group %d at %.1f ps against %.1f ps" $column $arrival $target]
    if {$target - $arrival <= $tolerance} {
      break
    }
    delay_driver clock_registers_$column
  }
}
utl::info FLW 983 "$::clock_delays clock delay buffers"

# skew over every register and slice flop
estimate_parasitics -placement
set slew [tcl::mathfunc::max {*}[lmap pin $slice_pins {get_property $pin slew_max_rise}]]
lassign [arrival_range $registers] earliest latest
lassign [arrival_range $slice_pins] slice_earliest slice_latest
set slice_first [expr {$slice_earliest + [clock_tree_path $::env(SLICE_LIB_SLOW) min $slew]}]
set slice_last [expr {$slice_latest + [clock_tree_path $::env(SLICE_LIB_SLOW) max $slew]}]
utl::info FLW 984 [format "clk: slice pins %.1f to %.1f ps, slice flops %.1f to %.1f ps, top registers %.1f to %.1f ps, skew %.1f ps" \
  $slice_earliest $slice_latest $slice_first $slice_last $earliest $latest \
  [expr {max($latest, $slice_last) - min($earliest, $slice_first)}]]
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
