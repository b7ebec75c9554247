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
# A3 takes the token's byte select and B1 its write enable.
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

# the word enables of each half, inverted, from the muxes' A1 pins
set word_enable_n {}
foreach half {0 1} {
    set sources {}
    foreach token [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]] {
        foreach mux [dict get $muxes $token] {
            lappend sources [source_net [pin_net $mux A1]]
        }
    }
    if {[llength [lsort -unique $sources]] != 1} {
        fail "the table muxes of half $half take more than one word enable"
    }
    set first [lindex [dict get $muxes [expr {4 * $half}]] 0]
    lappend word_enable_n [usable_copy [buffered_copies [lindex $sources 0]] [center $first] "word enable $half"]
}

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

# logic of the change
# gate: name function inputs. The byte flag's next state is
# hresetn & taken & hwrite & hsize == 0 & (TOKENS0 | TOKENS1 selected), and
# token t is written when its half's word write or its byte select is high.
set gates {
    byte_taken_n nand2 {taken size_20}
    write_live nor2 {hwrite_n hresetn_n}
    byte_size nor2 {byte_taken_n hsize1}
    byte_write_n nand2 {write_live byte_size}
    token_page_n nor2 {select_0 select_1}
    byte_next nor2 {byte_write_n token_page_n}
    lane_0 inv {lane_0_n}
    lane_1 inv {lane_1_n}
    lane_is_0 nor2 {lane_1 lane_0}
    lane_is_1 nor2 {lane_1 lane_0_n}
    lane_is_2 nor2 {lane_1_n lane_0}
    lane_is_3 nor2 {lane_1_n lane_0_n}
    index_0 inv {index_0_n}
    half_0 nor2 {byte_n index_0}
    half_1 nor2 {byte_n index_0_n}
}
for {set token 0} {$token < 8} {incr token} {
    lappend gates byte_select_n_$token nand2 [list half_[expr {$token / 4}] lane_is_[expr {$token % 4}]]
    lappend gates token_write_$token nand2 [list word_enable_n_[expr {$token / 4}] byte_select_n_$token]
}
set flops {
    byte byte_next byte_n
    lane_0 haddr_0 lane_0_n
    lane_1 haddr_1 lane_1_n
}

# signals that exist
set signals [dict create taken $taken size_20 $size_20 hwrite_n $hwrite_n hresetn_n $hresetn_n \
    hsize1 $hsize1 select_0 $select_0 select_1 $select_1 index_0_n $index_0_n \
    word_enable_n_0 [lindex $word_enable_n 0] word_enable_n_1 [lindex $word_enable_n 1]]
foreach bit {0 1} {
    dict set signals haddr_$bit [usable_copy [buffered_copies [$block findNet "haddr\[$bit\]"]] \
        [center $index_0] "haddr\[$bit\]"]
}
dict for {name net} $signals {
    if {[llength [$net getBTerms]] > 0 || [held_wire $net]} {
        set copy [usable_copy [buffered_copies $net] $regs_center $name]
        dict set signals $name $copy
    }
}

# spare cells for each function, as pins to connect and pins left tied low
# (the spare's inputs sit on its group's tie-low net)
set recipes {
    nand2 {{nand2 {A B}} {oai21 {A1 B}} {aoi21 {A1 A2}}}
    nor2 {{nor2 {A B}} {aoi21 {{A1 A2} B}}}
    inv {{inv {A}} {nor2 {A}} {nand2 {{A B}}} {aoi21 {B}}}
}

# Flops first, from the groups nearest the register block, then the
# scarcest functions first, each on the nearest capable spare.
set taken_spares {}
set mapping [dict create]
set flop_cells [dict create]
foreach {name d q} $flops {
    set chosen ""
    foreach group $near_groups {
        set cell [dict get $groups $group sdfh]
        if {$cell ni $taken_spares} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} {
        fail "no spare flop within reach for $name"
    }
    lappend taken_spares $chosen
    dict set flop_cells $name $chosen
}
set order {}
foreach function {nor2 nand2 inv} {
    foreach {name kind inputs} $gates {
        if {$kind eq $function} {
            lappend order $name
        }
    }
}
array set gate_function {}
array set gate_inputs {}
foreach {name function inputs} $gates {
    set gate_function($name) $function
    set gate_inputs($name) $inputs
}
set short {}
foreach name $order {
    set chosen ""
    foreach recipe [dict get $recipes $gate_function($name)] {
        lassign $recipe kind pins
        foreach group $near_groups {
            if {![dict exists $groups $group $kind]} {
                continue
            }
            set cell [dict get $groups $group $kind]
            if {$cell ni $taken_spares} {
                set chosen [list $cell $pins]
                break
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        lappend short "$name ($gate_function($name))"
        continue
    }
    lappend taken_spares [lindex $chosen 0]
    dict set mapping $name $chosen
}
if {[llength $short] > 0} {
    set count_needed [expr {[llength $order] + [llength $flops] / 3}]
    set count_near [expr {[llength $near_groups] * 6}]
    set report [open $work/short.txt w]
    puts $report "gates needed [llength $order] and flops [expr {[llength $flops] / 3}], spare gates within reach [expr {[llength $near_groups] * 5}] and flops [llength $near_groups]; left over: [join $short {, }]"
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
    lassign $entry cell pins
    $cell setDoNotTouch 0
    foreach pin_group $pins input $gate_inputs($name) {
        if {$input eq ""} {
            break
        }
        foreach pin $pin_group {
            connect $cell $pin [dict get $signals $input]
        }
    }
    connect $cell Y [dict get $signals $name]
    regexp {^spare_(\d+)_} [$cell getName] -> group
    puts $log "[$cell getName]\t$group\t$name = $gate_function($name)([join $gate_inputs($name) {, }])\t[join [lmap iterm [$cell getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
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

# table muxes
for {set token 0} {$token < 8} {incr token} {
    foreach mux [dict get $muxes $token] {
        connect $mux $::env(ECO_SELECT_PIN) [dict get $signals byte_select_n_$token]
        connect $mux B1 [dict get $signals token_write_$token]
        puts $log "[$mux getName]\t-\ttable mux of token $token\t$::env(ECO_SELECT_PIN)=byte_select_n_$token B1=token_write_$token"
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
