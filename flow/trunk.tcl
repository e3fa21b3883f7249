# ==========================================================================
# trunk.tcl   eng_clk trunk, regional gates and clock taps
# ==========================================================================

source flow/common.tcl

read_db $build_dir/place/place.odb
read_libs_corners
set_rc
set_wire_rc -clock -layers $trunk_layers

# Clocks propagate here, so that the taps can be balanced.
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set out_dir [stage_dir trunk]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $out_dir/trunk.rpt w]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# New cell centred on a point
proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 61 "cannot create $name ($master)"
    }
    move_cell $inst $x $y
    return $inst
}

proc move_cell {inst x y} {
    set master [$inst getMaster]
    set x0 [expr {round($x * $::dbu) - [$master getWidth] / 2}]
    set y0 [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 62 "cannot create net $name"
    }
    $net setSigType CLOCK
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Point moved clear of macros and halos
proc clear_of_macros {x y} {
    foreach inst [macros] {
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $::macro_halo}]
        set x1 [expr {[um [$box xMax]] + $::macro_halo}]
        set y0 [expr {[um [$box yMin]] - $::macro_halo}]
        set y1 [expr {[um [$box yMax]] + $::macro_halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set core_x0 [um [$::core xMin]]
        set core_x1 [um [$::core xMax]]
        set core_y0 [um [$::core yMin]]
        set core_y1 [um [$::core yMax]]
        set moves [lsearch -all -inline -not [lmap move $moves {
            lassign $move distance mx my
            expr {$mx < $core_x0 || $mx > $core_x1 || $my < $core_y0 || $my > $core_y1 ? "" : $move}
        }] ""]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# ==========================================================================
# Gates, enables and port registers
# ==========================================================================

set port_net [[$block findBTerm eng_clk] getNet]

set gates [dict create]
set enables [dict create]
foreach {region gate unit} $clock_regions {
    set inst [$block findInst $gate.gate]
    if {$inst eq "NULL"} {
        utl::error FLW 63 "no clock gate $gate.gate"
    }
    if {[[$inst findITerm CLK] getNet] ne $port_net} {
        utl::error FLW 64 "$gate.gate is not clocked by eng_clk"
    }
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    dict set gates $region $inst
    set cells [get_cells -quiet $gate.enable_q*]
    if {[llength $cells] != 1} {
        utl::error FLW 65 "expected one enable register $gate.enable_q, found [llength $cells]"
    }
    dict set enables $region [sta::sta_to_db_inst $cells]
}

# Registers on the memory ports
set port_registers [dict create]
set memory_paths [concat \
    [lmap path [find_timing_paths -from [get_ports $memory_inputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] { get_property $path endpoint }] \
    [lmap path [find_timing_paths -to [get_ports $memory_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] { get_property $path startpoint }]]
foreach pin $memory_paths {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set port_registers $inst 1
}
if {![dict size $port_registers]} {
    utl::error FLW 66 "no register found on the memory ports"
}

proc region_of_name {name} {
    foreach {region gate unit} $::clock_regions {
        if {[string match $unit.* $name] || [string match $gate.* $name]} {
            return $region
        }
    }
    return ""
}

# ==========================================================================
# Leaf groups
# ==========================================================================

# Registers by region and kind
set members [dict create]
set unplaced {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst in [dict values $gates] || $inst in [dict values $enables]} continue
    set region [region_of_name [$inst getName]]
    set kind [expr {[dict exists $port_registers $inst] ? "port_free" : "free"}]
    if {$region eq ""} {
        lappend unplaced [list $iterm $kind]
        continue
    }
    dict lappend members ${region}_$kind $iterm
}
dict for {region gate} $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set kind [expr {[dict exists $port_registers $inst] ? "port_gated" : "gated"}]
        dict lappend members ${region}_$kind $iterm
    }
    if {![dict exists $members ${region}_gated]} {
        utl::error FLW 67 "gate of $region drives no register"
    }
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [clear_of_macros [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sinks in slices along the strip. A gap wider than cluster_gap, such as
# a bank between two channels, always gets a cut, so that no tree spans a
# macro. Each piece is then cut into as many slices as its span and the
# sink limit need, each cut at the widest gap within a quarter slice of
# the equal-count point.
proc clusters {iterms} {
    set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [centre [$iterm getInst]] 0] $iterm }]]
    set pieces {}
    set piece {}
    foreach entry $sorted {
        if {[llength $piece] && [lindex $entry 0] - [lindex $piece end 0] > $::cluster_gap} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece $entry
    }
    lappend pieces $piece

    # Pieces too small for a gate of their own join the nearer neighbour
    set merged 1
    while {$merged && [llength $pieces] > 1} {
        set merged 0
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            if {[llength [lindex $pieces $index]] >= $::cluster_min} continue
            set left [expr {$index > 0 ? [lindex $pieces $index 0 0] - [lindex $pieces $index-1 end 0] : 1e9}]
            set right [expr {$index < [llength $pieces] - 1 ? [lindex $pieces $index+1 0 0] - [lindex $pieces $index end 0] : 1e9}]
            if {$left <= $right} {
                set pieces [lreplace $pieces $index-1 $index [concat [lindex $pieces $index-1] [lindex $pieces $index]]]
            } else {
                set pieces [lreplace $pieces $index $index+1 [concat [lindex $pieces $index] [lindex $pieces $index+1]]]
            }
            set merged 1
            break
        }
    }

    set slices {}
    foreach piece $pieces {
        set total [llength $piece]
        set span [expr {[lindex $piece end 0] - [lindex $piece 0 0]}]
        set count [expr {max(1, int(ceil($span / $::cluster_span)), int(ceil($total / double($::cluster_sinks))))}]
        set reach [expr {max(1, $total / (4 * $count))}]
        set cuts {}
        for {set slice 1} {$slice < $count} {incr slice} {
            set ideal [expr {$slice * $total / $count}]
            set best $ideal
            set widest -1.0
            for {set index [expr {max(1, $ideal - $reach)}]} {$index <= min($total - 1, $ideal + $reach)} {incr index} {
                set gap [expr {[lindex $piece $index 0] - [lindex $piece $index-1 0]}]
                if {$gap > $widest} {
                    set widest $gap
                    set best $index
                }
            }
            lappend cuts $best
        }
        lappend cuts $total
        set first 0
        foreach cut $cuts {
            lappend slices [lmap entry [lrange $piece $first $cut-1] { lindex $entry 1 }]
            set first $cut
        }
    }
    return $slices
}

# The gate stands at the centroid of its registers and keeps the slice
# nearest to it. Every other slice gets a copy of the gate on a tap of its
# own, so that no slice waits behind another gate. The enable register
# moves beside the gate first, so that it joins the ungated slice there.
set slices [dict create]
dict for {region gate} $gates {
    lassign [centroid [dict get $members ${region}_gated]] x y
    dict set tap_points $region [list $x $y]
    set gated [lsort -real -index 0 [lmap slice [clusters [dict get $members ${region}_gated]] {
        list [expr {abs([lindex [centroid $slice] 0] - $x)}] $slice
    }]]
    dict set slices ${region}_gated [lmap entry $gated { lindex $entry 1 }]
    move_cell $gate $x $y
    move_cell [dict get $enables $region] [expr {$x + 2.0}] $y
}

# Registers of no unit, to the nearest gate
foreach entry $unplaced {
    lassign $entry iterm kind
    lassign [centre [$iterm getInst]] x y
    set best ""
    dict for {region point} $tap_points {
        lassign $point tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $region
        }
    }
    dict lappend members ${nearest}_$kind $iterm
}
dict for {region gate} $gates {
    foreach kind {port_gated free port_free} {
        if {[dict exists $members ${region}_$kind]} {
            dict set slices ${region}_$kind [clusters [dict get $members ${region}_$kind]]
        }
    }
}

# ==========================================================================
# Taps and gate copies
# ==========================================================================

set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set leaf_groups {}
set taps {}

proc add_leaf {name region kind iterms x y} {
    set driver [new_cell leaf_$name $::leaf_buffer $x $y]
    set net [new_net clk_leaf_$name]
    [$driver findITerm Y] connect $net
    foreach iterm $iterms {
        attach $iterm $net
    }
    lappend ::leaf_groups [list $name $region $kind leaf_$name clk_leaf_$name [llength $iterms]]
    return $driver
}

proc add_tap {name region x y} {
    set tap [new_cell tap_$name $::tap_buffer $x [expr {$y + $::row}]]
    set net [new_net clk_tap_$name]
    [$tap findITerm Y] connect $net
    lappend ::taps [list $name $region tap_$name clk_tap_$name $x $y]
    return $net
}

# Copy of a region's clock gate on a tap of its own, sharing the gate's
# enable and test inputs
proc add_gate {name region gate x y} {
    set copy [new_cell [$gate getName]_[incr ::gate_copies] [[$gate getMaster] getName] $x $y]
    [$copy findITerm CLK] connect [add_tap $name $region $x $y]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_net clk_gate_$name]
    [$copy findITerm GCLK] connect $net
    lappend ::gate_cells [$copy getName]
    return $copy
}
set gate_copies 0
set gate_cells {}

proc add_gated {name region kind gate iterms x y} {
    set copy [add_gate $name $region $gate $x $y]
    set net [[$copy findITerm GCLK] getNet]
    foreach iterm $iterms {
        attach $iterm $net
    }
    lappend ::leaf_groups [list $name $region $kind [$copy getName] [$net getName] [llength $iterms]]
}

dict for {region gate} $gates {
    lassign [dict get $tap_points $region] x y
    set gclk [[$gate findITerm GCLK] getNet]

    # Region tap, gate and home slices
    set net [add_tap $region $region $x $y]
    attach [$gate findITerm CLK] $net
    # The enable register on a leaf of its own beside the gate. In a slice
    # it joined the nearest piece of free registers, which lay up to 92 um
    # away in pass 3 (80.9 ps of clock slew at TT).
    set enable [dict get $enables $region]
    set driver [add_leaf ${region}_enable $region free [list [$enable findITerm CLK]] [expr {$x + 4.0}] $y]
    [$driver findITerm A] connect $net

    set home [lindex [dict get $slices ${region}_gated] 0]
    lappend leaf_groups [list ${region}_gated $region gated [$gate getName] [$gclk getName] [llength $home]]

    # Other gated slices, port registers included, on gate copies
    set index 0
    foreach slice [lrange [dict get $slices ${region}_gated] 1 end] {
        incr index
        lassign [centroid $slice] sx sy
        add_gated ${region}_gated_$index $region gated $gate $slice $sx $sy
    }
    if {[dict exists $slices ${region}_port_gated]} {
        set index 0
        foreach slice [dict get $slices ${region}_port_gated] {
            incr index
            lassign [centroid $slice] sx sy
            add_gated ${region}_port_gated_$index $region port_gated $gate $slice $sx $sy
        }
    }

    # Other ungated slices on taps of their own
    if {[dict exists $slices ${region}_free]} {
        set index 0
        foreach slice [dict get $slices ${region}_free] {
            incr index
            lassign [centroid $slice] sx sy
            if {abs($sx - $x) <= $cluster_span / 2} {
                set driver [add_leaf ${region}_free_$index $region free $slice [expr {$x - 2.0}] $y]
                [$driver findITerm A] connect $net
            } else {
                set driver [add_leaf ${region}_free_$index $region free $slice $sx $sy]
                [$driver findITerm A] connect [add_tap ${region}_free_$index $region $sx $sy]
            }
        }
    }
    if {[dict exists $slices ${region}_port_free]} {
        set index 0
        foreach slice [dict get $slices ${region}_port_free] {
            incr index
            lassign [centroid $slice] sx sy
            set driver [add_leaf ${region}_port_free_$index $region port_free $slice $sx $sy]
            [$driver findITerm A] connect [add_tap ${region}_port_$index $region $sx $sy]
        }
    }
}

set left [lsearch -all -inline -not [lmap iterm [$port_net getITerms] { $iterm }] ""]
if {[llength $left]} {
    utl::error FLW 68 "[llength $left] pins are still on the eng_clk port net"
}

# ==========================================================================
# Trunk
# ==========================================================================

# Root at the pin, hub at mid-height, arms west and east
set pin_box [[lindex [[$block findBTerm eng_clk] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[um [$core yMin]] + $row / 2}]
set middle_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]

set bank_top 0.0
foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set bank_top [expr {max($bank_top, [um [[$inst getBBox] yMax]])}]
}
set band_y [expr {($bank_top + $macro_halo + [um [$core yMax]]) / 2}]

set root [new_cell trunk_root $trunk_buffer $root_x $root_y]
[$root findITerm A] connect $port_net
set root_net [new_net clk_trunk_root]
[$root findITerm Y] connect $root_net
set hub [new_cell trunk_hub $trunk_buffer $root_x $middle_y]
[$hub findITerm A] connect $root_net
set hub_net [new_net clk_trunk_hub]
[$hub findITerm Y] connect $hub_net
set trunk_nets [list [$port_net getName] clk_trunk_root clk_trunk_hub]
set trunk_cells [list trunk_root trunk_hub]

# Taps by arm
set arms [dict create west {} east {} hub {}]
foreach tap $taps {
    lassign $tap name region driver net x y
    if {$x < $root_x - $repeater_distance / 2} {
        dict lappend arms west $tap
    } elseif {$x > $root_x + $repeater_distance / 2} {
        dict lappend arms east $tap
    } else {
        dict lappend arms hub $tap
    }
}

proc arm_point {side distance} {
    if {$side eq "west"} {
        return [list [expr {$::root_x - $distance}] $::middle_y]
    }
    set climb [expr {$::band_y - $::middle_y}]
    if {$distance <= $climb} {
        return [list $::root_x [expr {$::middle_y + $distance}]]
    }
    return [list [expr {$::root_x + $distance - $climb}] $::band_y]
}

# Repeaters along each arm
set nodes [list [list $root_x $middle_y clk_trunk_hub]]
foreach side {west east} {
    set length 0.0
    foreach tap [dict get $arms $side] {
        lassign $tap name region driver net x y
        set along [expr {$side eq "west" ? $root_x - $x : ($band_y - $middle_y) + $x - $root_x}]
        set length [expr {max($length, $along)}]
    }
    set count [expr {int(ceil($length / $repeater_distance)) - 1}]
    set upstream $hub_net
    for {set index 1} {$index <= $count} {incr index} {
        lassign [arm_point $side [expr {$index * $length / ($count + 1)}]] x y
        set cell [new_cell trunk_${side}_$index $trunk_buffer $x $y]
        [$cell findITerm A] connect $upstream
        set upstream [new_net clk_trunk_${side}_$index]
        [$cell findITerm Y] connect $upstream
        lappend nodes [list $x $y [$upstream getName]]
        lappend trunk_nets [$upstream getName]
        lappend trunk_cells trunk_${side}_$index
    }
}

# Taps on their nearest nodes
foreach tap $taps {
    lassign $tap name region driver net x y
    set best ""
    foreach node $nodes {
        lassign $node nx ny node_net
        set distance [expr {abs($x - $nx) + abs($y - $ny)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $node_net
        }
    }
    [[$block findInst $driver] findITerm A] connect [$block findNet $nearest]
    dict set tap_heads $name $driver
    note "tap %-18s at %7.2f %6.2f on %-18s %6.1f um away" $name $x $y $nearest $best
}

# ==========================================================================
# Tap balance
# ==========================================================================

proc tap_pins {tap} {
    set net [$::block findNet [lindex $tap 3]]
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]}
    }]
}

proc tap_arrivals {} {
    set result [dict create]
    foreach tap $::taps {
        set late [dict create SS 0.0 FF 0.0]
        foreach pin [tap_pins $tap] {
            dict for {scene value} [arrivals $pin] {
                dict set late $scene [expr {max([dict get $late $scene], $value)}]
            }
        }
        dict set result [lindex $tap 0] $late
    }
    return $result
}

proc spread {values scene} {
    set list [lmap value [dict values $values] { dict get $value $scene }]
    return [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
}

proc worst_spread {values} {
    return [expr {max([spread $values SS], [spread $values FF])}]
}

# Pad in front of a tap chain
set pads 0
proc add_pad {tap_name cell} {
    set head [$::block findInst [dict get $::tap_heads $tap_name]]
    set input [$head findITerm A]
    set upstream [$input getNet]
    incr ::pads
    lassign [centre $head] x y
    set pad [new_cell pad_${tap_name}_$::pads $cell [expr {$x + 1.0}] $y]
    set net [new_net clk_pad_${tap_name}_$::pads]
    [$pad findITerm A] connect $upstream
    [$pad findITerm Y] connect $net
    attach $input $net
    dict set ::tap_heads $tap_name [$pad getName]
    dict lappend ::tap_pads $tap_name $pad
    lappend ::pad_cells [$pad getName]
    return $pad
}

set pad_cells {}
set tap_pads [dict create]
estimate_parasitics -placement
set before [tap_arrivals]

# Coarse: whole pads against the latest tap, each worth the delay that
# the first one added
set coarse [lindex $pad_buffers 2]
set target [tcl::mathfunc::max {*}[lmap value [dict values $before] { dict get $value SS }]]
set first [lindex [lsort -real -stride 2 -index {1 1} $before] 0]
add_pad $first $coarse
estimate_parasitics -placement
set pad_delay [expr {[dict get [tap_arrivals] $first SS] - [dict get $before $first SS]}]
if {$pad_delay <= 0} {
    utl::error FLW 70 "a pad added no delay to tap $first"
}
note "  %-34s %8.1f ps" "delay of one $coarse pad at SS" $pad_delay

# Whole pads stop short of the target, which the sizes below then reach.
for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {name value} [tap_arrivals] {
        set lag [expr {$target - [dict get $value SS]}]
        for {set count 0} {$count < floor($lag / $pad_delay)} {incr count} {
            add_pad $name $coarse
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}

# A new cell drops the estimates of its nets, which come back one by one.
proc swap {inst master} {
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
}

# Fine: sizes of every pad and tap buffer, tap by tap, for the arrival
# nearest to the latest tap's at both corners
proc tap_late {tap} {
    set late [dict create SS 0.0 FF 0.0]
    foreach pin [tap_pins $tap] {
        dict for {scene value} [arrivals $pin] {
            dict set late $scene [expr {max([dict get $late $scene], $value)}]
        }
    }
    return $late
}

proc tap_error {tap target} {
    set late [tap_late $tap]
    return [expr {max(abs([dict get $late SS] - [dict get $target SS]), abs([dict get $late FF] - [dict get $target FF]))}]
}

set target [dict create]
foreach scene {SS FF} {
    dict set target $scene [tcl::mathfunc::max {*}[lmap value [dict values $before] { dict get $value $scene }]]
}
proc size_tap {tap target} {
    lassign $tap name region driver
    set cells [list [$::block findInst $driver]]
    if {[dict exists $::tap_pads $name]} {
        lappend cells {*}[dict get $::tap_pads $name]
    }
    foreach inst $cells {
        set best_master [$inst getMaster]
        set best [tap_error $tap $target]
        foreach cell $::pad_buffers {
            swap $inst [[ord::get_db] findMaster $cell]
            set value [tap_error $tap $target]
            if {$value < $best - 0.05} {
                set best $value
                set best_master [$inst getMaster]
            }
        }
        swap $inst $best_master
    }
}

# A tap still well short of the target takes one more pad, of the
# slowest size.
foreach tap $taps {
    for {set extra 0} {$extra < 3} {incr extra} {
        size_tap $tap $target
        if {[dict get $target SS] - [dict get [tap_late $tap] SS] < $tap_window_ps / 3.0} break
        add_pad [lindex $tap 0] [lindex $pad_buffers 0]
        estimate_parasitics -placement
    }
}

# ==========================================================================
# Rule, legal places and supplies
# ==========================================================================

create_ndr -name $trunk_ndr_name -spacing $trunk_ndr_spacing -width *1
foreach name $trunk_nets {
    assign_ndr -ndr $trunk_ndr_name -net $name
}

# The trunk, taps and pads keep their places and cells from here on. The
# supplies are joined first, since global_connect skips untouchable cells.
set fixed [concat $trunk_cells $pad_cells [lmap tap $taps { lindex $tap 2 }]]
detailed_placement
check_placement -verbose
global_connect
foreach name $fixed {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach gate [concat [dict values $gates] [lmap name $gate_cells { $block findInst $name }]] {
    $gate setPlacementStatus FIRM
}
foreach name $trunk_nets {
    [$block findNet $name] setDoNotTouch 1
}

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
set after [tap_arrivals]

note ""
note "Trunk cells"
foreach name $fixed {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    note "  %-26s %-22s %8.2f %7.2f" $name [[$inst getMaster] getName] $x $y
}

note ""
note "Tap arrivals (ps, late, placement estimate, trunk wires as %s)" $trunk_layers
note "  %-18s %9s %9s %9s %9s" tap "SS before" "FF before" "SS" "FF"
foreach tap $taps {
    set name [lindex $tap 0]
    note "  %-18s %9.1f %9.1f %9.1f %9.1f" $name [dict get $before $name SS] [dict get $before $name FF] \
        [dict get $after $name SS] [dict get $after $name FF]
}
note "  %-18s %9.1f %9.1f %9.1f %9.1f" spread [spread $before SS] [spread $before FF] [spread $after SS] [spread $after FF]
note "  %-18s %9d" "pads added" [llength $pad_cells]

note ""
note "Leaf groups"
note "  %-24s %-11s %-11s %-28s %6s" group region kind net pins
foreach group $leaf_groups {
    lassign $group name region kind driver net count
    note "  %-24s %-11s %-11s %-28s %6d" $name $region $kind $net $count
}
close $report

if {[worst_spread $after] > $tap_window_ps} {
    utl::error FLW 69 "taps arrive [format %.1f [worst_spread $after]] ps apart, more than $tap_window_ps ps"
}

# Net lists for later stages
set handle [open $out_dir/trunk_nets.txt w]
puts $handle [join $trunk_nets \n]
close $handle

set handle [open $out_dir/taps.txt w]
foreach tap $taps {
    lassign $tap name region driver net
    puts $handle [list $name $region $net]
}
close $handle

set handle [open $out_dir/leaf_groups.txt w]
foreach group $leaf_groups {
    puts $handle $group
}
close $handle

require_legal_macros
require_connected_supplies
write_db $out_dir/trunk.odb
