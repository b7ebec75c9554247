if {$::env(PICTURE_STYLE) ne "overview"} {
  error "unknown PICTURE_STYLE $::env(PICTURE_STYLE)"
}
if {![gui::enabled]} {
  error "the overview picture needs openroad -gui"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_xlo [ord::dbu_to_microns [$die xMin]]
set die_ylo [ord::dbu_to_microns [$die yMin]]
set die_xhi [ord::dbu_to_microns [$die xMax]]
set die_yhi [ord::dbu_to_microns [$die yMax]]

# frame
# Text grows with the width, so that it can still be read at about 800
# pixels. The margins hold the labels of the edge pins.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set text_size [expr {max(15, $width / 66)}]
set micron_per_pixel [expr {($die_xhi - $die_xlo) / ($width - 15.0 * $text_size)}]
set x_margin [expr {7.5 * $text_size * $micron_per_pixel}]
set y_margin [expr {3.7 * $text_size * $micron_per_pixel}]

# layers
# Wires and vias are drawn in one dark grey, so that the blocks, pins and
# clock nets keep their highlight colours on top of the routing.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#262626"
  }
}

# blocks, named by their first indexed level and orientation
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend blocks [$inst getBBox]
  gui::highlight_inst [$inst getName] 2
  set name [string map {\\ {}} [$inst getName]]
  regexp {[^.]*\[\d+\]} $name name
  set box [$inst getBBox]
  add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -anchor center -color white -size $text_size "$name [$inst getOrient]"
}
if {[llength $blocks] == 0} {
  error "no macro or block in $::env(DEF)"
}

# channels between neighbouring blocks
# A gap is labelled once for each extent, inside it where the text fits,
# else beyond the die edge that it meets.
proc gap_label {low high across_low across_high vertical} {
  set width [expr {$high - $low}]
  set text [format "%.1f um" $width]
  set text_width [expr {0.75 * $::text_size * [string length "channel $text"] * $::micron_per_pixel}]
  set middle [expr {($low + $high) / 2.0}]
  if {$vertical} {
    if {$text_width < $width} {
      add_label -position [list $middle [expr {$across_low + 0.3 * ($across_high - $across_low)}]] \
        -anchor center -color white -size $::text_size "channel $text"
    } else {
      add_label -position [list $middle [expr {$::die_yhi + $::y_margin / 2.0}]] \
        -anchor center -color white -size $::text_size $text
    }
  } else {
    add_label -position [list [expr {$across_low + $::text_size * $::micron_per_pixel}] $middle] \
      -anchor "left center" -color white -size $::text_size "spine $text"
  }
}
set gaps {}
foreach first $blocks {
  foreach second $blocks {
    set x_overlap [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set y_overlap [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {$y_overlap > 0 && [$second xMin] >= [$first xMax]} {
      set key [list 1 [$first xMax] [$second xMin]]
      set across [list [expr {max([$first yMin], [$second yMin])}] [expr {min([$first yMax], [$second yMax])}]]
    } elseif {$x_overlap > 0 && [$second yMin] >= [$first yMax]} {
      set key [list 0 [$first yMax] [$second yMin]]
      set across [list [expr {max([$first xMin], [$second xMin])}] [expr {min([$first xMax], [$second xMax])}]]
    } else {
      continue
    }
    set between 0
    foreach other $blocks {
      if {[lindex $key 0]} {
        set inside [expr {[$other xMin] >= [lindex $key 1] && [$other xMax] <= [lindex $key 2]
          && [$other yMax] > [lindex $across 0] && [$other yMin] < [lindex $across 1]}]
      } else {
        set inside [expr {[$other yMin] >= [lindex $key 1] && [$other yMax] <= [lindex $key 2]
          && [$other xMax] > [lindex $across 0] && [$other xMin] < [lindex $across 1]}]
      }
      if {$inside} {
        set between 1
      }
    }
    if {!$between} {
      dict lappend gaps $key {*}$across
    }
  }
}
dict for {key spans} $gaps {
  lassign $key vertical low high
  set across_low [ord::dbu_to_microns [tcl::mathfunc::min {*}$spans]]
  set across_high [ord::dbu_to_microns [tcl::mathfunc::max {*}$spans]]
  gap_label [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $across_low $across_high $vertical
}

# pins, counted by die edge, and the clock port by name
set clock_port clk
if {[info exists ::env(PICTURE_CLOCK_PORT)]} {
  set clock_port $::env(PICTURE_CLOCK_PORT)
}
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  error "no clock port $clock_port in $::env(DEF)"
}
select -type BTerm -filter "Signal type=SIGNAL" -highlight 4
select -type BTerm -filter "Signal type=CLOCK" -highlight 4
set offset [expr {$text_size * $micron_per_pixel}]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [dict create \
    west [expr {$x - $die_xlo}] east [expr {$die_xhi - $x}] \
    south [expr {$y - $die_ylo}] north [expr {$die_yhi - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$bterm ne $port} {
    dict lappend sides $side [list $x $y]
    continue
  }
  switch $side {
    west {add_label -position [list [expr {$die_xlo - $offset}] $y] -anchor "right center" -color white -size $text_size $clock_port}
    east {add_label -position [list [expr {$die_xhi + $offset}] $y] -anchor "left center" -color white -size $text_size $clock_port}
    south {add_label -position [list $x [expr {$die_ylo - 1.3 * $offset}]] -anchor center -color white -size $text_size $clock_port}
    north {add_label -position [list $x [expr {$die_yhi + 1.3 * $offset}]] -anchor center -color white -size $text_size $clock_port}
  }
}
dict for {side pins} $sides {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set text "[llength $pins] pins"
  switch $side {
    west {add_label -position [list [expr {$die_xlo - $offset}] $y] -anchor "right center" -color white -size $text_size $text}
    east {add_label -position [list [expr {$die_xhi + $offset}] $y] -anchor "left center" -color white -size $text_size $text}
    south {add_label -position [list $x [expr {$die_ylo - 2.6 * $offset}]] -anchor center -color white -size $text_size $text}
    north {add_label -position [list $x [expr {$die_yhi + 2.6 * $offset}]] -anchor center -color white -size $text_size $text}
  }
}

# clock nets from the port
# A net whose loads are all buffers or block pins is a main net. Main nets
# that lead to a block clock pin (the trunk) are yellow, the other upper
# levels of the tree magenta. Leaf nets and the nets behind clock gates keep
# the routing colour.
proc passes_clock {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc clock_cone {net} {
  set reaches_block 0
  set main 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set reaches_block 1
    } elseif {[passes_clock $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set reaches_block [expr {[clock_cone [$output getNet]] || $reaches_block}]
        }
      }
    } else {
      set main 0
    }
  }
  if {$reaches_block} {
    lappend ::trunk_nets [$net getName]
  } elseif {$main} {
    lappend ::tree_nets [$net getName]
  }
  return $reaches_block
}
set trunk_nets {}
set tree_nets {}
clock_cone [$port getNet]
if {[llength $trunk_nets] == 0} {
  error "no net from $clock_port reaches a block clock pin through buffers"
}
foreach name $tree_nets {
  gui::highlight_net $name 3
}
foreach name $trunk_nets {
  gui::highlight_net $name 1
}
puts "overview: [llength $blocks] blocks, [dict size $gaps] gaps,\
  [llength $trunk_nets] trunk nets, [llength $tree_nets] other main clock nets"

# A view that cannot be drawn is only a warning to save_image.
file delete $::env(IMAGE)
save_image -width $width \
  -area [list [expr {$die_xlo - $x_margin}] [expr {$die_ylo - $y_margin}] \
    [expr {$die_xhi + $x_margin}] [expr {$die_yhi + $y_margin}]] \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
