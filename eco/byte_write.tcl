# byte writes to the token table on the top's spare cells
# Reads release 1.0's routed engine, rewires the register block's table
# muxes through spare gates and flops, and writes the edited DEF with every
# wire as it was, and the list of the nets whose pins changed.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
set reach [expr {$::env(ECO_SPARE_REACH_UM) * $dbu}]
set held_level [[[$block getTech] findLayer $::env(ECO_HELD_LAYER)] getRoutingLevel]

proc fail {message} {
    utl::error FLW 980 $message
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        fail "no instance $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^([A-Z0-9]+?)x\d} $name -> kind]} {
        return $kind
    }
    return $name
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc expect_kind {inst kinds what} {
    if {$inst eq "NULL" || [master_kind $inst] ni $kinds} {
        fail "$what is not a cell of $kinds"
    }
    return $inst
}

# the net ahead of the buffers that drive a net
proc source_net {net} {
    while 1 {
        set cell [driver $net]
        if {$cell eq "NULL" || [master_kind $cell] ne "BUF"} {
            return $net
        }
        set net [pin_net $cell A]
    }
}

# the cell that drives a net, past any buffers
proc source_cell {net} {
    return [driver [source_net $net]]
}

# a net and every net that buffers drive from it
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [master_kind $cell] eq "BUF"} {
                lappend copies [pin_net $cell Y]
            }
        }
    }
    return $copies
}

proc port_root {net} {
    set root [source_net $net]
    if {[llength [$root getBTerms]] == 0} {
        return ""
    }
    return [[lindex [$root getBTerms] 0] getName]
}

# held wiring: a shape on the held layer or above, vias into it included
proc held_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        if {$layer >= $::held_level} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# of equal copies of a signal, the nearest one that no held wire serves
proc usable_copy {nets near what} {
    set best ""
    set best_distance inf
    foreach net $nets {
        if {[llength [$net getBTerms]] > 0 || [held_wire $net]} {
            continue
        }
        set cell [driver $net]
        set place [expr {$cell eq "NULL" ? $near : [center $cell]}]
        set gap [distance $place $near]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        fail "every copy of $what is a port net or has wire on the held layers"
    }
    return $best
}

# register block
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.*} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend registers $inst
    }
}
set x_sum 0
set y_sum 0
foreach inst $registers {
    lassign [center $inst] x y
    incr x_sum $x
    incr y_sum $y
}
set regs_center [list [expr {$x_sum / [llength $registers]}] [expr {$y_sum / [llength $registers]}]]
utl::info FLW 981 [format "register block: %d registers around (%.1f, %.1f) um" [llength $registers] \
    [expr {[lindex $regs_center 0] / double($dbu)}] [expr {[lindex $regs_center 1] / double($dbu)}]]

# table muxes
# Each table bit is D = hresetn & AO32(A1 ~word, A2 A3 q, B1 word, B2 hwdata).
# A1 and B1 take the token's own write enable, inverted and true, so that
# the mux keeps the pins that it had in release 1.0.
set muxes [dict create]
for {set token 0} {$token < 8} {incr token} {
    set fields [lmap bit {0 1 2 3} {format {u_regs.adapter[%d][%d]$_DFF_P_} $token $bit}]
    lappend fields [format {u_regs.enable[%d]$_DFF_P_} $token]
    foreach name $fields {
        set flop [inst $name]
        set reset_and [expect_kind [source_cell [pin_net $flop D]] AND2 "the cell before $name"]
        set mux NULL
        foreach pin {A B} {
            set cell [source_cell [pin_net $reset_and $pin]]
            if {$cell ne "NULL" && [master_kind $cell] eq "AO32"} {
                set mux $cell
            }
        }
        expect_kind $mux AO32 "the table mux of $name"
        if {[pin_net $mux A2] ne [pin_net $mux A3]} {
            fail "the table mux [$mux getName] of $name does not take q on both A2 and A3"
        }
        dict lappend muxes $token $mux
    }
}

# the word enables of each half, true from the muxes' B1 pins and
# inverted from their A1 pins
set word_enable {}
set word_enable_n {}
foreach half {0 1} {
    set first [lindex [dict get $muxes [expr {4 * $half}]] 0]
    foreach pin {B1 A1} list_name {word_enable word_enable_n} {
        set sources {}
        foreach token [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]] {
            foreach mux [dict get $muxes $token] {
                lappend sources [source_net [pin_net $mux $pin]]
            }
        }
        if {[llength [lsort -unique $sources]] != 1} {
            fail "the table muxes of half $half take more than one net on $pin"
        }
        lappend $list_name [usable_copy [buffered_copies [lindex $sources 0]] [center $first] "$pin of half $half"]
    }
}

# The read path must take the table from the same muxes, so the word
# enables may reach nothing but the muxes' A1 and B1 pins, buffers and the
# inverter between them; another load would be a decode of its own.
set mux_pins {}
dict for {token cells} $muxes {
    foreach mux $cells {
        lappend mux_pins "[$mux getName]/A1" "[$mux getName]/B1"
    }
}
set enable_nets {}
foreach half {0 1} {
    set first [lindex [dict get $muxes [expr {4 * $half}]] 0]
    set root [source_net [pin_net $first B1]]
    lappend enable_nets {*}[buffered_copies $root]
    foreach iterm [$root getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [master_kind $cell] eq "INV"} {
            lappend enable_nets {*}[buffered_copies [pin_net $cell Y]]
        }
    }
}
set other_loads {}
foreach net [lsort -unique $enable_nets] {
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set pin "[$cell getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && $pin ni $mux_pins && [master_kind $cell] ni {BUF INV}} {
            lappend other_loads $pin
        }
    }
}
if {[llength $other_loads] > 0} {
    fail "the word enables also reach [join $other_loads {, }]"
}
utl::info FLW 979 "the word enables of both halves reach only the 40 table muxes, which also feed the read path"

# address phase terms, from the word write's own decode
# data_write's D is AND4(hsize[1], taken, ~(~hresetn | ~hwrite | haddr[1:0]), ~(hsize[2] | hsize[0])).
set data_write [inst {u_regs.data_write$_DFF_P_}]
set decode [expect_kind [source_cell [pin_net $data_write D]] AND4 "the word write decode"]
foreach pin {A B C D} {
    set net [pin_net $decode $pin]
    set cell [source_cell $net]
    if {$cell eq "NULL" || [port_root $net] ne ""} {
        if {[port_root $net] ne {hsize[1]}} {
            fail "the word write decode reads port [port_root $net]"
        }
        set hsize1 $net
    } elseif {[master_kind $cell] eq "AND3"} {
        set taken $net
        set ports [lsort [lmap pin {A B C} {port_root [pin_net $cell $pin]}]]
        if {$ports ne [lsort {htrans[1] hready hsel}]} {
            fail "the taken term reads $ports"
        }
    } elseif {[master_kind $cell] eq "NOR2"} {
        set size_20 $net
        set ports [lsort [lmap pin {A B} {port_root [pin_net $cell $pin]}]]
        if {$ports ne [lsort {hsize[0] hsize[2]}]} {
            fail "the size term reads $ports"
        }
    } elseif {[master_kind $cell] eq "INV"} {
        set any_fault [expect_kind [source_cell [pin_net $cell A]] OR4 "the word write's fault term"]
        foreach fault_pin {A B C D} {
            set fault_net [pin_net $any_fault $fault_pin]
            set fault_cell [source_cell $fault_net]
            if {$fault_cell ne "NULL" && [master_kind $fault_cell] eq "INV"} {
                set port [port_root [pin_net $fault_cell A]]
                if {$port eq "hresetn"} {
                    set hresetn_n $fault_net
                } elseif {$port eq "hwrite"} {
                    set hwrite_n $fault_net
                }
            }
        }
    }
}
foreach name {hsize1 taken size_20 hresetn_n hwrite_n} {
    if {![info exists $name]} {
        fail "the word write decode has no $name term"
    }
}

# TOKENS0 and TOKENS1 address selects of the read mux
# The AO221 that reads bit 0 of tokens 0 and 4 pairs each with its select.
set mux_0 [lindex [dict get $muxes 0] 0]
set mux_4 [lindex [dict get $muxes 4] 0]
set read_mux NULL
foreach net [buffered_copies [pin_net $mux_0 Y]] {
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [master_kind $cell] eq "AO221"} {
            set read_mux $cell
        }
    }
}
expect_kind $read_mux AO221 "the read mux of TOKENS bit 0"
foreach {pin partner} {A1 A2 A2 A1 B1 B2 B2 B1} {
    set cell [source_cell [pin_net $read_mux $pin]]
    if {$cell eq $mux_0} {
        set select_0 [source_net [pin_net $read_mux $partner]]
    } elseif {$cell eq $mux_4} {
        set select_1 [source_net [pin_net $read_mux $partner]]
    }
}
if {![info exists select_0] || ![info exists select_1]} {
    fail "the read mux [$read_mux getName] does not pair tokens 0 and 4 with their selects"
}

# data phase index bit
set index_0 [inst {u_regs.data_index[0]$_DFF_P_}]
set index_0_n [pin_net $index_0 QN]

# clock leaf
# The new flops take the leaf that clocks the most address-phase registers,
# if nothing but buffers and inverters stand between it and hclk.
set address_flops [list $data_write]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address_flops [inst [format {u_regs.data_index[%d]$_DFF_P_} $bit]]
}
set leaf_counts [dict create]
foreach flop $address_flops {
    dict incr leaf_counts [[pin_net $flop CLK] getName]
}
set leaf ""
set leaf_count 0
dict for {name count} $leaf_counts {
    set net [$block findNet $name]
    if {$count > $leaf_count && ![held_wire $net]} {
        set leaf $net
        set leaf_count $count
    }
}
if {$leaf eq ""} {
    fail "every leaf of the address-phase registers has wire on the held layers"
}
set path $leaf
while {[llength [$path getBTerms]] == 0} {
    set cell [driver $path]
    if {$cell eq "NULL" || [master_kind $cell] ni {BUF INV}} {
        fail "the leaf [$leaf getName] is behind [expr {$cell eq "NULL" ? "nothing" : [[$cell getMaster] getName]}]"
    }
    set path [pin_net $cell A]
}
if {[[lindex [$path getBTerms] 0] getName] ne "hclk"} {
    fail "the leaf [$leaf getName] does not come from hclk"
}

# scan enable
# The new flops take the copy of scan_en nearest the register block that no
# held wire serves.
set scan_enable [usable_copy [buffered_copies [source_net [pin_net $index_0 SE]]] $regs_center scan_en]

# spare groups within reach, nearest first
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
set near_groups {}
dict for {group members} $groups {
    set gap [distance [center [dict get $members tielo]] $regs_center]
    if {$gap <= $reach} {
        lappend near_groups [list $gap $group]
    }
}
set near_groups [lmap entry [lsort -real -index 0 $near_groups] {lindex $entry 1}]
utl::info FLW 982 "[llength $near_groups] spare groups within $::env(ECO_SPARE_REACH_UM) um: $near_groups"

# places to aim at: the muxes of each token, all the table muxes, and the
# register block for the address phase
proc centroid {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        lassign [center $cell] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
set table_center [centroid [concat {*}[dict values $muxes]]]
for {set token 0} {$token < 8} {incr token} {
    set token_center($token) [centroid [dict get $muxes $token]]
}

# spare cells within reach, by kind
set free [dict create]
foreach group $near_groups {
    dict for {kind cell} [dict get $groups $group] {
        if {$kind ne "tielo"} {
            dict lappend free $kind $cell
        }
    }
}

proc nearest {kinds place} {
    set best ""
    set best_distance inf
    foreach kind $kinds {
        if {![dict exists $::free $kind]} {
            continue
        }
        foreach cell [dict get $::free $kind] {
            set gap [distance [center $cell] $place]
            if {$gap < $best_distance} {
                set best [list $kind $cell]
                set best_distance $gap
            }
        }
    }
    return $best
}

proc take {cell} {
    dict for {kind cells} $::free {
        set index [lsearch -exact $cells $cell]
        if {$index >= 0} {
            dict set ::free $kind [lreplace $cells $index $index]
        }
    }
}

# spare cells for each function, as pins to connect and pins left tied low
# (the spare's inputs sit on its group's tie-low net). A strong inverter is
# the group's x2 one, for the lane bits that go to four groups.
set recipes {
    aoi21 {aoi21 {A1 A2 B}}
    oai21 {oai21 {A1 A2 B}}
    nand2 {nand2 {A B} oai21 {A1 B} aoi21 {A1 A2}}
    nor2 {nor2 {A B} aoi21 {{A1 A2} B}}
    inv {inv {A} nor2 {A} nand2 {{A B}} aoi21 {B}}
    strong_inv {inv {A}}
    buf {buf {A}}
}

set mapping [dict create]
set short {}
proc place_gate {name function inputs place} {
    set recipe [dict get $::recipes $function]
    set choice [nearest [dict keys $recipe] $place]
    if {$choice eq ""} {
        lappend ::short "$name ($function)"
        return
    }
    lassign $choice kind cell
    take $cell
    dict set ::mapping $name [list $cell [dict get $recipe $kind] $function $inputs]
}

# logic of the change
# The byte flag's next state is hresetn & taken & hwrite & hsize == 0 &
# (TOKENS0 | TOKENS1 selected). Token t is written when its half's word
# write or its byte select is high: with an AOI21 as ~(half & lane | word),
# then an inverter, or with an OAI21 as ~((~half | ~lane) & ~word), then an
# inverter, whichever spare lies nearer the token's muxes.
set flops {
    byte byte_next byte_q
    lane_0 lane_0_d lane_0_q
    lane_1 lane_1_d lane_1_q
}


# Lanes 0 and 1 take the AOI21 form and lanes 2 and 3 the OAI21 form, so
# that each group near the table can carry one token of each.
set forms {}
for {set token 0} {$token < 8} {incr token} {
    set half [expr {$token / 4}]
    set lane [expr {$token % 4}]
    if {$lane < 2} {
        place_gate token_write_n_$token aoi21 [list half_$half lane_is_$lane word_enable_$half] $token_center($token)
        place_gate token_write_$token inv [list token_write_n_$token] $token_center($token)
        lappend forms half_$half lane_is_$lane
    } else {
        place_gate token_write_$token oai21 [list half_n_$half lane_n_$lane word_enable_n_$half] $token_center($token)
        place_gate token_write_n_$token inv [list token_write_$token] $token_center($token)
        lappend forms half_n_$half lane_n_$lane
    }
}

# The flops, the decode and the address phase go to the groups nearest the
# register block that the tokens left with the most free cells, so that
# the flops' fanout stays short and only the decoded terms travel.
set counts [dict create]
dict for {kind cells} $free {
    foreach cell $cells {
        regexp {^spare_(\d+)_} [$cell getName] -> group
        dict incr counts $group
    }
}
set decode_groups {}
foreach group $near_groups {
    if {[dict exists $counts $group] && [dict get $counts $group] >= 5} {
        lappend decode_groups [dict get $groups $group tielo]
    }
    if {[llength $decode_groups] == 3} {
        break
    }
}
if {[llength $decode_groups] == 0} {
    fail "no spare group within reach keeps room for the decode"
}
set decode_center [centroid $decode_groups]
set flop_cells [dict create]
foreach name {byte lane_0 lane_1} {
    set choice [nearest sdfh $decode_center]
    if {$choice eq ""} {
        fail "no spare flop within reach for $name"
    }
    take [lindex $choice 1]
    dict set flop_cells $name [lindex $choice 1]
}

# An x1 flop's output is too weak for the decode, so a spare buffer beside
# it drives the decode and the flop's own output drives only the next scan
# input.
foreach {name q} {byte byte_n lane_0 lane_0_n lane_1 lane_1_n} {
    place_gate $q buf [list ${name}_q] [center [dict get $flop_cells $name]]
}

# decode of the byte select, only the terms that the tokens use
set lane_literals {
    0 {lane_1_n lane_0_n}
    1 {lane_1_n lane_0}
    2 {lane_1 lane_0_n}
    3 {lane_1 lane_0}
}
set lane_complements {
    0 {lane_1 lane_0}
    1 {lane_1 lane_0_n}
    2 {lane_1_n lane_0}
    3 {lane_1_n lane_0_n}
}
set needed [lsort -unique $forms]
foreach half {0 1} {
    if {"half_n_$half" in $needed} {
        place_gate half_n_$half inv [list half_$half] $decode_center
        lappend needed half_$half
    }
}
foreach half {0 1} {
    if {"half_$half" in $needed} {
        place_gate half_$half nor2 [list byte_n [expr {$half == 0 ? "index_0" : "index_0_n"}]] $decode_center
    }
}
if {"half_0" in $needed} {
    place_gate index_0 inv {index_0_n} $decode_center
}
set lanes_used {}
foreach lane {0 1 2 3} {
    if {"lane_is_$lane" in $needed} {
        place_gate lane_is_$lane nor2 [dict get $lane_complements $lane] $decode_center
        lappend lanes_used {*}[dict get $lane_complements $lane]
    }
    if {"lane_n_$lane" in $needed} {
        place_gate lane_n_$lane nand2 [dict get $lane_literals $lane] $decode_center
        lappend lanes_used {*}[dict get $lane_literals $lane]
    }
}
foreach bit {0 1} {
    if {"lane_$bit" in $lanes_used} {
        place_gate lane_$bit strong_inv [list lane_${bit}_n] $decode_center
    }
}

# address phase
place_gate byte_taken_n nand2 {taken size_20} $decode_center
place_gate write_live nor2 {hwrite_n hresetn_n} $decode_center
place_gate byte_size nor2 {byte_taken_n hsize1} $decode_center
place_gate byte_write_n nand2 {write_live byte_size} $decode_center
place_gate token_page_n nor2 {select_0 select_1} $decode_center
place_gate byte_next nor2 {byte_write_n token_page_n} $decode_center

# The lane flops take haddr[1:0] straight from the input buffers, which
# misses hold at the fast corner, so each gets spare buffers ahead of it.
foreach bit {0 1} {
    set previous haddr_$bit
    for {set stage 1} {$stage <= $::env(ECO_LANE_HOLD_BUFFERS)} {incr stage} {
        set name [expr {$stage == $::env(ECO_LANE_HOLD_BUFFERS) ? "lane_${bit}_d" : "lane_${bit}_d$stage"}]
        place_gate $name buf [list $previous] [center [dict get $flop_cells lane_$bit]]
        set previous $name
    }
}

# signals that exist
set signals [dict create taken $taken size_20 $size_20 hwrite_n $hwrite_n hresetn_n $hresetn_n \
    hsize1 $hsize1 select_0 $select_0 select_1 $select_1 index_0_n $index_0_n \
    word_enable_0 [lindex $word_enable 0] word_enable_1 [lindex $word_enable 1] \
    word_enable_n_0 [lindex $word_enable_n 0] word_enable_n_1 [lindex $word_enable_n 1]]
foreach bit {0 1} {
    dict set signals haddr_$bit [usable_copy [buffered_copies [$block findNet "haddr\[$bit\]"]] \
        [center [dict get $flop_cells lane_$bit]] "haddr\[$bit\]"]
}
dict for {name net} $signals {
    if {[llength [$net getBTerms]] > 0 || [held_wire $net]} {
        set copy [usable_copy [buffered_copies $net] $regs_center $name]
        dict set signals $name $copy
    }
}

if {[llength $short] > 0} {
    set report [open $work/short.txt w]
    puts $report "gates needed [expr {[dict size $mapping] + [llength $short]}] and flops 3, spare gates within reach [expr {[llength $near_groups] * 6}] and flops [llength $near_groups]; left over: [join $short {, }]"
    close $report
    fail "the spares within reach cannot carry the change: [join $short {, }]"
}

# edits
set changed [dict create]
proc touch_net {net} {
    dict set ::changed [$net getName] $net
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::signals [string map {eco_ ""} $name] $net
    touch_net $net
    return $net
}

proc connect {cell pin net} {
    set iterm [$cell findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch_net $net
}

foreach {name d q} $flops {
    new_net eco_$q
}
foreach name [dict keys $mapping] {
    new_net eco_$name
}

set log [open $work/eco_cells.tsv w]
puts $log "cell\tgroup\tfunction\tconnections"
dict for {name entry} $mapping {
    lassign $entry cell pins function inputs
    $cell setDoNotTouch 0
    foreach pin_group $pins input $inputs {
        if {$input eq ""} {
            break
        }
        foreach pin $pin_group {
            connect $cell $pin [dict get $signals $input]
        }
    }
    connect $cell Y [dict get $signals $name]
    regexp {^spare_(\d+)_} [$cell getName] -> group
    puts $log "[$cell getName]\t$group\t$name = ${function}([join $inputs {, }])\t[join [lmap iterm [$cell getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
}
# scan chain
# The new flops go into the register block's chain just ahead of the
# register nearest the first of them whose scan input no held wire serves.
set chain_next ""
set chain_distance inf
set first_flop [dict get $flop_cells byte]
foreach flop $registers {
    if {[$flop findITerm SI] eq "NULL" || [held_wire [pin_net $flop SI]]} {
        continue
    }
    set gap [distance [center $flop] [center $first_flop]]
    if {$gap < $chain_distance} {
        set chain_next $flop
        set chain_distance $gap
    }
}
if {$chain_next eq ""} {
    fail "no register of the block takes its scan input without held wire"
}
set chain_in [pin_net $chain_next SI]

set previous $chain_in
foreach {name d q} $flops {
    set cell [dict get $flop_cells $name]
    $cell setDoNotTouch 0
    connect $cell CLK $leaf
    connect $cell D [dict get $signals $d]
    connect $cell SE $scan_enable
    connect $cell SI $previous
    connect $cell QN [dict get $signals $q]
    set previous [dict get $signals $q]
    regexp {^spare_(\d+)_} [$cell getName] -> group
    puts $log "[$cell getName]\t$group\t$name flop\tCLK=[$leaf getName] D=[[dict get $signals $d] getName] SE=[$scan_enable getName] SI=[[pin_net $cell SI] getName] QN=[[dict get $signals $q] getName]"
}
connect $chain_next SI $previous

# the chain as the scan files list it: the new flops go just ahead of the
# register that now takes the last one's output
set chain [open $work/chain_insert.txt w]
puts $chain [$chain_next getName]
foreach {name d q} $flops {
    puts $chain [[dict get $flop_cells $name] getName]
}
close $chain

# table muxes
for {set token 0} {$token < 8} {incr token} {
    foreach mux [dict get $muxes $token] {
        connect $mux A1 [dict get $signals token_write_n_$token]
        connect $mux B1 [dict get $signals token_write_$token]
        puts $log "[$mux getName]\t-\ttable mux of token $token\tA1=token_write_n_$token B1=token_write_$token"
    }
}
close $log

# every changed net is routed anew below the held layers, its held wire
# kept; a net whose wire reaches the held layers is only counted here
set held_nets {}
set list [open $work/nets.tsv w]
foreach name [lsort [dict keys $changed]] {
    set held [held_wire [dict get $changed $name]]
    puts $list "$name\t[expr {$held ? "held" : "low"}]"
    if {$held} {
        lappend held_nets $name
    }
}
close $list

utl::info FLW 983 "[dict size $mapping] spare gates and [expr {[llength $flops] / 3}] spare flops used; [dict size $changed] nets changed, [llength $held_nets] of them with held wire"
write_def $work/edited.def
